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

*Placed top (run top-place-1), drawn from the placed top and partition
databases by `make picture`: SRAMs in brown, standard cells in blue.*

**Status: not signed off.** Both partitions are routed, with GDS, and each
gives SIGNOFF PASS in a whole sign-off run (run partitions-route-2). The top
is placed on views of the routed partitions, but the flow's stock clock tree
step failed on it (run top-cts-1), so the top's clock tree, routing, GDS and
sign-off, and flat timing across the hierarchy, are the next work. The RTL is
not frozen yet. The open items are listed in `signoff/pending`.

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates,
5% derates and the specification's uncertainty in, and an ideal clock. Figures
of the top rest on placed partition views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps, WNS >= 0 | routed +37.8 / +27.0 ps (sign-off); top placed on routed views -16.7 ps (ideal clock, estimate), no clock tree yet | partitions-route-2, top-cts-1 |
| `cfg_clk` setup | 1778 ps | +452 ps (ideal clock) | top-place-1 |
| Hold at FF | >= 0 | lane +6.2 ps, decode +9.8 ps (sign-off); top open | partitions-route-2 |
| Depth/stencil read latency | at most 5 cycles | 4 cycles | bench `workload` |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 | bench `workload` |
| Residual and raw tiles | read port's rate | raw tile every 257 cycles of 260 beats; residual-8 at 0.93 beats a cycle | bench `raw_back_to_back`, `residual_rate` |
| Insertion delay, skew | 600 ps (cfg 700), 100 ps (80 in a partition) | partitions from their clock pins: lane 217.3 ps, skew 37.5 ps; decode 198.8 ps, skew 30.5 ps; across the design open (top tree failed) | partitions-route-2, top-cts-1 |
| SLVT share | at most 32% of cells | lane 5.5%, decode 5.4%, top 5.4% after repair (`make check-slvt`) | placement runs |
| Outline | about 3:2 | 353.808 x 235.71 um, 1.50:1 (placed) | top-cts-1 |
| Utilization on the routed database | lanes 46%, decode 52% | 46.0%, 52.3% | partitions-route-2 |
| Channels between partitions | at most 10 um | 2.16 um between lanes, 8.64 um under them | top-place-1 |
| Routing layers | partitions M1-M5, top M1-M7, M8-M9 power | set in the flow and checked by the floorplan check | |
| Static IR drop | 1% at each partition, 1% at the top | estimates without activity: lane 0.48%, decode 0.24%, top 0.48% | placement runs |
| Placed cells | about 124,000 | 107,879 (4 x 23,255 + 12,618 + 2,241) | placement runs |
| DRC, LVS | clean | partitions pass sign-off's drc (36 windows each) and lvs; top not routed | partitions-route-2 |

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
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and constraints of every level, in `build/handoff` |
| `make signoff` | every level from its RTL to GDS, the hand-off views, a whole sign-off run of each level and the project's own checks; some hours, outside CI |
| `make lane-report`, `make decode-report`, `make top-report` | cell counts, Vt mix, utilization, timing and congestion of a placed level |
| `make model` | the Murphi models of the slot lifecycle and the lane arbitration |
| `make checks`, `make test-checks` | the project's own checks (four-state simulation, scan shift through every chain, SLVT share, utilization, outline and channels, flat timing across the hierarchy), and each check on its failing case |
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
| `doc/` | specification, interface, physical plan, design review, verification |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAMs' simulation models |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models |
| `flow/` | ORFS configurations, constraints by level and mode, and hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | CI, the floorplan check and the layout picture |
| `tests/cases/` | inputs that the project's own checks are tested on |
