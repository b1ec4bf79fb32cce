# Perpignan-DTL

Perpignan-DTL is the depth tile loader of one shader core of a tile-based
mobile GPU. At the start of a render pass it reads compressed 32x32 depth tiles
over a 128-bit AXI4 read port, expands them from plane equations, residuals or
raw depth, and writes them into four tile slots of tile depth memory, which the
depth/stencil unit reads and writes through one port per lane. It is built in
ASAP7 at 1.125 GHz in three levels: the top (`dtl_top`), one decode partition
(`dtl_decode`, two 256x128 staging SRAMs) and four copies of one lane
partition (`dtl_lane`, four 128x64 banks each), 18 SRAMs in all.

![Routed top level: four lanes on the north edge, the decode partition under them, the top's own logic in the west](doc/images/dtl_top_routed.png)

*Routed top (run top-route-15), drawn from the routed top and partition
databases by `make picture`: SRAMs in brown, standard cells in blue (fill and
taps left out), with the port buffers in the strips along the north and south
edges.*

**Status of the power work (release 1.1, not yet released).** The SRAM
clock gates bring the workload's power to 38.81 mW a lane (release 1.0:
52.45, goal 41.0), 20.61 mW in the decode partition (24.23, goal 21.5) and
178.19 mW at the top (236.2, goal 188.0), in run make-signoff-4 from a fresh
clone. Both partitions and the guard lane pass their release runs there; the
tops miss hold by 0.6 ps at TT on one scan path, which stands in
`tb/pending` with the guard top's open items. Release 1.0 is rebuilt from
its commit: `git checkout 3616e63 && make signoff` in a fresh clone.

**Release 1.0, commit `3616e63`.** One `make signoff` from a fresh
clone of that commit (run make-signoff-3, 20:17 to 22:55 UTC) built both
revisions from their RTL and gave SIGNOFF PASS in the release run (`signoff
run --release`: every check, nothing open) of every level: `dtl_lane`,
`dtl_decode`, `dtl_lane_guard`, `dtl_top` and `dtl_top_guard`; the hand-off
views of both revisions were written, and `make checks`, `make checks-guard`
and `make test-checks` passed. Its figures equal those of runs
partitions-route-4, lane-guard-1 and top-route-15, which the table below
gives: top setup +46.9 ps at SS, hold +9.5 ps or more at every corner, port
registers at most 16.1 ps from their mean against 44.45 ps, static drop
0.82%; flat timing meets setup (+22.4 ps base, +23.7 ps guard, at SS) and
hold (+6.0 ps at FF) across the hierarchy. 

**RTL freeze.** The base revision's RTL and bench are frozen at commit
`d2018c9`. The guard revision's RTL and bench changes are patches in `eco/guard/`
that make applies to a copy.

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner,
with scan flops, clock gates, 5% derates, the specification's uncertainty and
extracted wires, from the levels' whole sign-off runs. The top is timed on
the partitions' views, and flat timing reads every level's netlist and wires
together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps, WNS >= 0 | +19.5 / +13.1 / +46.9 ps (sign-off); flat +22.4 ps at SS (guard revision +23.7 ps) | partitions-route-4, top-route-15 |
| `cfg_clk` setup | 1778 ps | within the top's +46.9 ps (sign-off) | top-route-15 |
| Hold, every corner | >= 0 | lane +5.5 ps, decode +3.6 ps, top +9.7 / +14.8 / +9.5 ps at SS / TT / FF (sign-off); flat +9.7 ps at SS, +6.0 ps at FF | partitions-route-4, top-route-15 |
| Depth/stencil read latency | at most 5 cycles | 4 cycles, both revisions | bench `workload`, guard bench |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 | bench `workload` |
| Residual and raw tiles | read port's rate | raw tile every 257 cycles of 260 beats; residual-8 at 0.93 beats a cycle | bench `raw_back_to_back`, `residual_rate` |
| Insertion delay | 600 ps (cfg_clk 700 ps) | core_clk 461.2 ps, cfg_clk 472.2 ps from the core_clk port at SS (flat) | top-route-15 |
| Skew | 100 ps, 80 ps in a partition | 63.9 ps at SS, 65.3 ps at FF across the design (flat); every level passes sign-off's clocks check, the top's port registers at most 16.1 ps (SS) from their mean against 44.45 ps | top-route-15 |
| SLVT share | at most 32% of cells | lane 6.4% (guard lane 6.4%), decode 4.4%, top 10.5% on the routed levels (`make check-slvt`) | top-route-15, lane-guard-1 |
| Outline | about 3:2 | 369.792 x 246.51 um, 1.50:1 | top-route-15 |
| Utilization on the routed database | lanes 46%, decode 52% | 46.2% (guard lane 46.2%), 52.4% (`make check-utilization`) | partitions-route-4, lane-guard-1 |
| Channels between partitions | at most 10 um | 2.15 to 2.20 um between lanes, 8.64 um under them | top-route-15 |
| Routing layers | partitions M1-M5, top M1-M7, M8-M9 power | sign-off's routing check at every level | partitions-route-4, top-route-15 |
| Static IR drop | 1% at each partition, 1% at the top | lane 0.55%, decode 0.26%; top 0.82% on VDD, 0.82% on VSS (estimates: each bank counts its Liberty power plus 3 mW) | partitions-route-4, top-route-15 |
| Placed cells | about 124,000 | 107,879 (4 x 23,255 + 12,618 + 2,241) before the tree and hold repair; 135,870 on the routed levels (4 x 28,842 + 16,079 + 4,423, as `make check-slvt` counts them) | placement runs, top-route-15 |
| DRC, LVS | clean | every level passes sign-off's drc (on its sampled windows) and lvs | partitions-route-4, top-route-15 |
| Slew, capacitance, fanout | the limits of the kit and constraints | every level passes sign-off's electrical check | partitions-route-4, top-route-15 |
| Functional ECO | at most 150 cells a partition, equivalent to the patched RTL | 20 cells added, 0 moved; the guard lane gives SIGNOFF PASS (+19.5 ps, hold +5.5 ps) | lane-guard-1 |
| Both revisions at the top | flat timing, scan shift and four-state pass | base: flat +22.4 ps setup at SS, +6.0 ps hold at FF; guard: flat +23.7 ps, +6.0 ps; scan shift and four-state pass in both (`make checks`, `make checks-guard`) | top-route-15, lane-guard-1 |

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
| `make signoff` | every level from its RTL to GDS, the guard ECO, the hand-off views of both revisions, a release run of sign-off (`--release`: every check, nothing open) of each level of both revisions and the project's own checks; about three hours, outside CI |
| `make guard-sources` | copies of the RTL and the bench with the guard revision's patches (`eco/guard/`) applied |
| `make lane-guard`, `make abstracts-guard` | the guard ECO on the routed base lane (`eco/guard_eco.tcl`), and the guard lane's views |
| `make checks-guard` | the project's own checks on the guard revision |
| `make lane-report`, `make decode-report`, `make top-report` | cell counts, Vt mix, utilization, timing and congestion of a placed level |
| `make model` | the Murphi models of the slot lifecycle and the lane arbitration |
| `make checks`, `make test-checks` | the project's own checks (four-state simulation, scan shift through every chain, SLVT share, utilization, outline and channels, flat timing across the hierarchy), and each check on its failing case |
| `make bench-lane-pixels` | the top-level bench at LANE_PIXELS 4 and 8, from a copy of the package |
| `make picture` | the layout picture above |
| `signoff run signoff/dtl_lane.toml --only bench --out build/signoff/lane.bench` | one sign-off group of one level |

`make ci` checks the locked limits, runs the bench and mutants at every level
and on the guard revision's lane (and the bench of its top),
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
| `eco/` | the guard revision: RTL and bench patches, the ECO script and its make rules |
| `tests/cases/` | inputs that the project's own checks are tested on |
