# Perpignan-DTL

Perpignan-DTL is the depth tile loader of one shader core of a tile-based
mobile GPU. At the start of a render pass it reads compressed 32x32 depth tiles
over a 128-bit AXI4 read port, expands them from plane equations, residuals or
raw depth, and writes them into four tile slots of tile depth memory, which the
depth/stencil unit reads and writes through one port per lane. It is built in
ASAP7 in three levels: the top (`dtl_top`), one decode partition
(`dtl_decode`, two 256x128 staging SRAMs) and four copies of one lane
partition (`dtl_lane`, four 128x64 banks each), 18 SRAMs in all. One layout
serves two speed grades, sorted by tested speed: `core_clk` at 1,125 MHz
(889 ps) and at 1,250 MHz (800 ps), both at SS, 0.63 V, 100 C.

![Routed top level: four lanes on the north edge, the decode partition under them, the top's own logic in the west](doc/images/dtl_top_routed.png)

*Routed top (run make-signoff-9), drawn from the routed top and partition
databases by `make picture`: SRAMs in brown, standard cells in blue (fill and
taps left out), with the port buffers in the strips along the north and south
edges.*

**Release 2.0, commit `@@COMMIT@@`.** One `make signoff` from a fresh clone
(run make-signoff-9) built every level once, closed at 800 ps, ran the
metal-only guard ECO, wrote the hand-off views of both revisions with each
grade's constraints, and gave SIGNOFF PASS in the release run (`signoff run
--release`: every check, nothing open) of all ten configurations: `dtl_lane`,
`dtl_decode`, `dtl_lane_guard`, `dtl_top` and `dtl_top_guard` under the
1,125 MHz limits, and the same five with `_1250` under the 1,250 MHz limits.
@@GUARDNOTE@@ `make checks`, `make checks-guard` and `make test-checks`
passed on its databases, flat timing at 889 and 800 ps among them. The tables
below and under "Targets and results" give that run's figures.

| Change from release 1.2 | Reason |
|---|---|
| Every level is closed at 800 ps (`DTL_GRADE = 1250` in each `config.mk`, which the functional constraints turn into the period and the partition link budgets) | one layout for both grades; a partition closed at 800 ps also meets its 889 ps budgets on every pin |
| The top's scoreboard counts each accepted tile command one cycle late and adds it back where it reads the count; a queue entry's write enable is `ts_cmd_valid` gated by an entry select from registers | `ts_cmd_valid` passed nine cells after its 400 ps budget (-46.3 ps at 800 ps on release 1.2's layout, run grade-timing-1) |
| `axi_arvalid` falls for a cycle after each address handshake, and the next address loads in that cycle from registers | `axi_arready` drove an enable tree of 38 registers and the issue pointer's carry (-14.1 ps after closure, run grade-route-1); the reads run ahead of the data, so a plane-mask tile still fills in 32 cycles |
| The lane's flow keeps 40 ps more setup on every clock gate enable; sign-off and the ECO time them without it | the guard ECO loads the arbitration's registers and cannot size (design review G2) |
| The scan enable's own paths are false in the flow only | at 800 ps the lane's repair spent over a thousand moves on scan enable pins, which sign-off holds constant (run grade-route-2) |
| Every spare cluster also holds AO22, NAND3, XNOR2 and a tie-high cell; two of the top's spare flops are on `cfg_clk` | a fix in those functions or in the register block stays metal-only (finding F3) |
| The top's spare flops come off the clock net before the tree and get leaves of their own after it | they had spread the free register tree over the core and cost flat setup 20.2 ps (finding F2) |
| The partition views' earliest-arrival shift is measured without derates | the top applied the derates' spread twice and padded the fill buses with hold buffers (finding F1) |
| Every routed-top repair session reads the committed constraints after the extracted wires | the two-corner session read the routing step's reference pins (finding F4) |
| The guard ECO takes each input from the nearest buffered copy that keeps 20 ps of setup and 10 ps of hold, adds no slew violation and keeps the design's worst setup | the copy with the most slack was often the driver's own net, which then broke slew (run grade-signoff-1) |
| `make signoff` runs the ten release runs side by side with the top's layout and the project's checks | five more release runs within about four and a half hours (finding F5) |

The interface keeps every handshake rule of release 1.2 except the read
address valid, which is low for at least a cycle after each handshake
("Perpignan-DTL interface", Reads). The depth read still returns in four
cycles. The plan's "Speed grades" section gives the cause, fix and cost of
each class of path at 800 ps.

| Level | Clusters | Spare cells | Area (um2) | Share of cells |
|---|---|---|---|---|
| `dtl_lane`, each of four | 15 | 435 | 46.4 | 1.72% |
| `dtl_decode` | 12 | 348 | 37.1 | 2.47% |
| `dtl_top`, own logic | 7 | 203 | 21.6 | 3.82% |

Each cluster holds two SDFHx1 flops (sinks of a clock tree and links of a
scan chain, D tied low), 21 gates of 15 kinds, a tie-high and five tie-low
cells; the mix and the placement rule are in the plan. The guard stepping
adds, moves and removes no cell. It takes 22 spares (2 SDFHx1 and 20 gates),
routes 53 changed nets again, and the router changes the wiring of 111 nets
on V1 to V4 and M2 to M5, so the stepping changes those metal and via masks
and no other. Sign-off's `frozen` check of the guard lane passed in both
grades with `base_layers`, `placement`, `pins`, `outline` and `clock_tree`
kept.

| Level | Release 1.2 at 889 ps (mW) | Release 2.0 at 889 ps (mW) | Goal (mW) | Release 2.0 at 800 ps (mW) | Goal (mW) |
|---|---|---|---|---|---|
| `dtl_lane`, each of four | 38.89 | 38.73 | 41.0 | 43.00 | 45.5 |
| `dtl_lane_guard` | 38.89 | 38.74 | 41.0 | 43.01 | 45.5 |
| `dtl_decode` | 20.73 | 20.72 | 21.5 | 22.99 | 23.8 |
| `dtl_top`, whole design | 178.54 | @@P_TOP@@ | 188.0 | @@P_TOP1250@@ | 208.8 |
| `dtl_top_guard`, whole design | 178.55 | @@P_TOPG@@ | 188.0 | @@P_TOPG1250@@ | 208.8 |

Power is sign-off's figure on the workload of the top-level bench (1,703 ns
at 889 ps and 1,532 ns at 800 ps, typical corner), and the top counts each
partition copy at its own run's figure.

**Earlier releases.** Each release was signed off against the limits files
of its own commit, and its run is repeated from that commit: `git clone`
this repository, `git checkout` the commit, and run `make signoff` with an
empty build folder and the limits files as that commit holds them. Release
1.2 is commit `127f37b` (run make-signoff-8, 4 h 1 min), the 1,125 MHz design
with spare cells in every level's base layers and the guard revision as a
metal-only ECO on them. Release 1.1 is commit `0b25c89` (run
make-signoff-5, 194 minutes), the same design without spare cells, whose
guard revision adds 22 cells with new base layers. Release 1.0 is commit
`3616e63` (run make-signoff-3, 158 minutes). The limits held for the project
today add power goals that release 1.0 misses (52.45 mW a lane against
41.0 mW), and the 1,250 MHz limits files, which no earlier commit holds. At
those commits sign-off's lock item, which compares the commit's limits files
with today's, therefore fails, while every other item judges the commit's own
limits. Those repeats have not been run.

**RTL.** The base revision's RTL and bench were frozen at commit `d2018c9`;
release 2.0 changes the top's scoreboard and queue and the decode
partition's read master as listed above, and the bench is unchanged since
commit `018b113`. The guard revision's RTL and bench changes are patches in `eco/guard/`
that make applies to a copy.

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner,
with scan flops, clock gates, 5% derates, the specification's uncertainty and
extracted wires, from the levels' release runs in run make-signoff-9. The top
is timed on the partitions' views, whose fast and typical views carry each
output's earliest clock-to-output and whose slow view its latest, and flat
timing reads every level's netlist and wires together. Hold does not depend
on the period, so one hold figure serves both grades.

| Target | Specification | 1,125 MHz grade | 1,250 MHz grade |
|---|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps and 800 ps, WNS >= 0 | +81.8 / +68.4 / @@S_TOP@@ ps (sign-off); flat @@FLAT@@ ps (guard revision @@FLATG@@ ps) | +37.8 / +4.3 / @@S_TOP1250@@ ps (sign-off); flat @@FLAT1250@@ ps (guard revision @@FLATG1250@@ ps) |
| Guard lane setup | as above | +80.3 ps | +32.5 ps |
| `cfg_clk` setup | 1,778 ps and 1,600 ps | within the top's @@S_TOP@@ ps | within the top's @@S_TOP1250@@ ps |
| Hold, every corner | >= 0 | lane +13.7 / +6.8 / +3.7 ps at SS / TT / FF, decode +30.7 / +17.4 / +10.6 ps, top @@H_TOP@@ ps (sign-off); flat @@FLATH@@ ps at FF | the same layout and hold |
| Power on the workload | lane 41.0 / 45.5 mW, decode 21.5 / 23.8 mW, whole design 188.0 / 208.8 mW | 38.73, 20.72, @@P_TOP@@ mW | 43.00, 22.99, @@P_TOP1250@@ mW |
| Depth/stencil read latency | at most 5 cycles | 4 cycles, both revisions | 4 cycles (bench at 800 ps) |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 | 32 x 8 = 256 |
| Residual and raw tiles | read port's rate | raw tile every 257 cycles of 260 beats; residual-8 at 0.93 beats a cycle (bench) | the same cycles |
@@TABLE_REST@@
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
| `make signoff` | every level from its RTL to GDS, the guard ECO, the hand-off views of both revisions, a release run of sign-off (`--release`: every check, nothing open) of each level of both revisions and the project's own checks; about four hours, outside CI |
| `make guard-sources` | copies of the RTL and the bench with the guard revision's patches (`eco/guard/`) applied |
| `make lane-guard`, `make abstracts-guard` | the metal-only guard ECO on the routed base lane's spare cells (`eco/guard_eco.tcl`) with its report of changed layers, and the guard lane's views |
| `make checks-guard` | the project's own checks on the guard revision |
| `make lane-report`, `make decode-report`, `make top-report` | cell counts, Vt mix, utilization, timing and congestion of a placed level |
| `make model` | the Murphi models of the slot lifecycle and the lane arbitration |
| `make checks`, `make test-checks` | the project's own checks (four-state simulation, scan shift through every chain, SLVT share, spare cells, utilization, outline and channels, flat timing across the hierarchy), and each check on its failing case |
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
| `tb/` | the self-checking top-level testbench, its reference model and the open-item list (`pending`) |
| `model/` | Murphi models |
| `flow/` | ORFS configurations, constraints by level and mode, and hook scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | CI, the floorplan check and the layout picture |
| `eco/` | the guard revision: RTL and bench patches, the ECO script and its make rules |
| `tests/cases/` | inputs that the project's own checks are tested on |
