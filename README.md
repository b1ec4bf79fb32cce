# Perpignan-DTL

Perpignan-DTL is the depth tile loader of one shader core of a tile-based
mobile GPU. At the start of a render pass it reads compressed 32x32 depth tiles
over a 128-bit AXI4 read port, expands them from plane equations, residuals or
raw depth, and writes them into four tile slots of tile depth memory, which the
depth/stencil unit reads and writes through one port per lane. It is built in
ASAP7 at 1.125 GHz in three levels: the top (`dtl_top`), one decode partition
(`dtl_decode`, two 256x128 staging SRAMs) and four copies of one lane
partition (`dtl_lane`, four 128x64 banks each), 18 SRAMs in all.

![Placed top level: four lanes on the north edge, the decode partition under them, the top's own logic in the west](doc/images/dtl_top_placed.png)

*Placed top (run top-route-4), drawn from the placed top and partition
databases by `make picture`: SRAMs in brown, standard cells in blue, with the
port buffers in the strips along the north and south edges.*

**Status: not signed off.** Every level is routed, with GDS (runs
partitions-route-3 and top-route-5). Both partitions give SIGNOFF PASS in a
whole sign-off run. The top's whole run passes 28 groups, its new power grid
included (static drop 0.82%, no drc marker outside the stock rules), and
fails `electrical` on one pin: a scan net to lane 3 reaches 291 ps of slew
against 200 ps. Flat timing across the hierarchy misses setup by 17.8 ps on
the decode partition's AXI4 inputs and meets hold. `make signoff` has run end
to end from a fresh clone (run make-signoff-1, 105 minutes) with the same
figures. The open items and their figures are listed in `signoff/pending`.

**RTL freeze.** The RTL and the bench are frozen at commit `d2018c9`. A later
RTL change needs a reason from a report, a review finding or a failing test,
and is named in its commit.

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner,
with scan flops, clock gates, 5% derates, the specification's uncertainty and
extracted wires, from the levels' whole sign-off runs. The top is timed on
the partitions' views, and flat timing reads every level's netlist and wires
together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps, WNS >= 0 | +38.1 / +27.0 / +28.6 ps (sign-off); flat -17.8 ps | partitions-route-3, top-route-5 |
| `cfg_clk` setup | 1778 ps | within the top's +28.6 ps (sign-off) | top-route-5 |
| Hold, every corner | >= 0 | lane +6.8 ps, decode +9.8 ps, top +1.4 ps at FF (sign-off); flat +1.5 ps at SS | partitions-route-3, top-route-5 |
| Depth/stencil read latency | at most 5 cycles | 4 cycles | bench `workload` |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 | bench `workload` |
| Residual and raw tiles | read port's rate | raw tile every 257 cycles of 260 beats; residual-8 at 0.93 beats a cycle | bench `raw_back_to_back`, `residual_rate` |
| Insertion delay | 600 ps (cfg_clk 700 ps) | core_clk 454.9 ps, cfg_clk 453.8 ps from the core_clk port at SS (flat) | top-route-5 |
| Skew | 100 ps, 80 ps in a partition | 80.6 ps at SS, 78.5 ps at FF across the design (flat); every level passes sign-off's clocks check | top-route-5 |
| SLVT share | at most 32% of cells | lane 6.5%, decode 4.6%, top 8.1% on the routed levels (`make check-slvt`) | make-signoff-1 |
| Outline | about 3:2 | 369.792 x 246.51 um, 1.50:1 | top-route-5 |
| Utilization on the routed database | lanes 46%, decode 52% | 46.0%, 52.3% (`make check-utilization`) | make-signoff-1 |
| Channels between partitions | at most 10 um | 2.15 to 2.20 um between lanes, 8.64 um under them | make-signoff-1 |
| Routing layers | partitions M1-M5, top M1-M7, M8-M9 power | sign-off's routing check at every level | partitions-route-3, top-route-5 |
| Static IR drop | 1% at each partition, 1% at the top | lane 0.6%, decode 0.4%; top 0.82% on VDD and VSS (estimates: each bank counts its Liberty power plus 3 mW) | partitions-route-2, top-route-5 |
| Placed cells | about 124,000 | 107,879 (4 x 23,255 + 12,618 + 2,241) before the tree and hold repair; 134,826 on the routed levels (4 x 28,526 + 15,808 + 4,914, as `make check-slvt` counts them) | placement runs, make-signoff-1 |
| DRC, LVS | clean | every level passes sign-off's drc (on its sampled windows) and lvs | partitions-route-3, top-route-5 |
| Slew, capacitance, fanout | the limits of the kit and constraints | partitions pass; top: one pin over, `u_lane3/scan_in[0]` at 291 ps against 200 ps, open | partitions-route-3, top-route-5 |

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, KLayout, and `rumur` for the
protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: CI's checks (below) |
| `make place` | synthesis, scan swap, floorplan, grid and placement of both partitions |
| `make final` | both partitions to GDS |
| `make abstracts top-place top-cts top-route top-final` | views of the routed partitions (one session a corner), then the top through placement, its own clock structure, routing and GDS |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and self-contained constraints of every level and both revisions, in `build/handoff/REVISION/LEVEL` |
| `make signoff` | every level from its RTL to GDS, the hand-off views, a whole sign-off run of each level and the project's own checks; some hours, outside CI |
| `make lane-report`, `make decode-report`, `make top-report` | cell counts, Vt mix, utilization, timing and congestion of a placed level |
| `make model` | the Murphi models of the slot lifecycle and the lane arbitration |
| `make checks`, `make test-checks` | the project's own checks (four-state simulation, scan shift through every chain, SLVT share, utilization, outline and channels, flat timing across the hierarchy), and each check on its failing case |
| `make bench-lane-pixels` | the top-level bench at LANE_PIXELS 4 and 8, from a copy of the package |
| `make picture` | the layout picture above |
| `signoff run signoff/dtl_lane.toml --only bench --out build/signoff/lane.bench` | one sign-off group of one level |

`make ci` checks the locked limits, runs the bench and mutants at every level,
takes the lane through global placement with its placement gate and the
floorplan check (and the check's failing case), places the decode partition,
writes the partition views, synthesizes the top, and runs `signoff run
--early` at every level.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration guide, design review, verification |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAMs' simulation models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models |
| `flow/` | ORFS configurations, constraints by level and mode, and hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | CI, the floorplan check and the layout picture |
| `tests/cases/` | inputs that the project's own checks are tested on |
