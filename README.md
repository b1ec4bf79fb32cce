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

*Routed top of the layout closed at 800 ps (run make-signoff-10), drawn from
the routed top and partition databases by `make picture`: SRAMs in brown, standard cells in blue (fill and
taps left out), with the port buffers in the strips along the north and south
edges.*

**Release 1.2, commit `127f37b`.** One `make signoff` from a fresh clone
(run make-signoff-8) built both revisions from their RTL and gave SIGNOFF
PASS in the release run (`signoff run --release`: every check, nothing open)
of every level: `dtl_lane`, `dtl_decode`, `dtl_lane_guard`, `dtl_top` and
`dtl_top_guard`. The hand-off views of both revisions were written, and
`make checks`, `make checks-guard` and `make test-checks` passed. Release 1.2
puts spare cells into the base layers of every level and delivers the guard
revision as a metal-only ECO on them, so that both revisions share every
base layer, fill included ("Perpignan-DTL physical plan", Spare cells). The
clock, function, interface and outline are those of release 1.1. The tables
below give that run's figures.

| Level | Clusters | Spare cells | Area (um2) | Share of cells |
|---|---|---|---|---|
| `dtl_lane`, each of four | 15 | 360 | 38.1 | 1.43% |
| `dtl_decode` | 12 | 288 | 30.4 | 2.05% |
| `dtl_top`, own logic | 7 | 168 | 17.8 | 3.16% |

Each cluster holds two SDFHx1 flops (sinks of the `core_clk` tree and links
of a scan chain, D tied low), 18 gates of 12 kinds and four tie-low cells;
the mix and the placement rule are in the plan. The guard stepping adds, moves and removes no cell. It takes 22
spares (2 SDFHx1 and 20 gates), routes 49 changed nets again, and the
router changes the wiring of 90 nets on V1 to V4 and M2 to M5, so the
stepping changes those metal and via masks and no other. Sign-off's
`frozen` check of the guard lane passed with `base_layers`, `placement`,
`pins`, `outline` and `clock_tree` kept.

| Level | Release 1.0 (mW) | Release 1.1 (mW) | Release 1.2 (mW) | Goal (mW) |
|---|---|---|---|---|
| `dtl_lane`, each of four | 52.45 | 38.81 | 38.89 | 41.0 |
| `dtl_lane_guard` | 52.46 | 38.81 | 38.89 | 41.0 |
| `dtl_decode` | 24.23 | 20.61 | 20.73 | 21.5 |
| `dtl_top`, whole design | 236.2 | 178.19 | 178.54 | 188.0 |
| `dtl_top_guard`, whole design | 236.25 | 178.20 | 178.55 | 188.0 |

Power is sign-off's figure on the workload of the top-level bench (1,703 ns
at 889 ps, typical corner), and the top counts each partition copy at its
own run's figure. Release 1.0's figures are those of its record
(`runs/signoff.csv` at commit `3616e63`), which run power-1 measured again.

**Staging store and the 1,250 MHz grade (release 2.0), not released.**
Release 1.2's staging store can hold a read-port beat about once a tile:
on back-to-back residual and raw tiles `axi_rready` falls for a cycle under
a beat whenever a drain read and a write meet on one staging SRAM, so those
tiles fall short of the read port's rate (69.0 cycles for a 68-beat record
on the same store). Commit `2586500` mends it, and the bench now holds each
format to exactly its record's beats (commit `3043c80`). The product also
adds a faster speed grade from the same silicon: `core_clk` at 1,250 MHz
(800 ps at SS) and `cfg_clk` at 1,600 ps, with the port delays kept in
picoseconds. Every level is built once, closed at 800 ps, and signed off
under both grades' limits (`signoff/*_1250.toml`; "Perpignan-DTL
specification", Speed grades). Run make-signoff-10, a fresh-clone `make
signoff` of the mended design, gave SIGNOFF PASS in the release runs of
every 1,125 MHz configuration (`dtl_lane`, `dtl_decode`, `dtl_lane_guard`,
`dtl_top`, `dtl_top_guard`) and of the 1,250 MHz partitions and guard lane,
and the project's checks pass at 889 ps in both revisions. The 1,250 MHz
tops miss setup on `ts_cmd_slot` into the scoreboard by 6.7 ps (sign-off)
and 8.2 ps (flat timing), so the make ends FAIL, no release is named, and
release 1.2 stays the signed-off release. The tops' record rows were renewed
during the run, which the run record explains. Open items stand in
`tb/pending`.

| Figure, run make-signoff-10 | 1,125 MHz grade | 1,250 MHz grade |
|---|---|---|
| Setup at SS, lane / guard lane / decode (sign-off) | +78.3 / +77.5 / +56.3 ps | +34.3 / +32.1 / +2.3 ps |
| Setup at SS, top (sign-off) | +82.3 ps | -6.7 ps (`ts_cmd_slot[1]` to `u_scoreboard.slot_resident[0]`) |
| Hold, top (sign-off) | +11.8 / +10.3 / +8.9 ps at SS / TT / FF | the same layout |
| Hold at FF, lane / decode (sign-off) | +2.2 / +7.7 ps | the same layout |
| Flat timing, func mode | +80.8 ps setup at SS, +2.2 ps hold at FF (guard revision +80.2 / +2.3 ps) | -8.2 ps setup at SS (guard -8.8 ps), the same path as the top's |
| Flat timing, shift mode | +11.8 ps hold at SS, +2.2 ps at FF | the same |
| Power on the workload, lane / decode | 38.73 / 20.23 mW (goals 41.0 / 21.5) | 43.00 / 22.45 mW (goals 45.5 / 23.8) |
| Power on the workload, whole design | 177.63 mW (guard revision 177.65 mW; goal 188.0) | 197.21 mW (197.23 mW; goal 208.8) |
| Skew within a partition, lane / decode | 40.2 / 29.7 ps at SS, 38.9 / 16.5 ps at FF (limit 80 ps) | the same layout |
| SLVT share, lane / decode / top | 5.5% / 3.5% / 12.2% | the same layout |

Release 2.0 changes the RTL in three places. The decode partition's
staging store keeps a write waiting at most one cycle, since the fill
distributor issues no read to the SRAM of a buffered write, so `axi_rready`
is high in every cycle out of reset ("Perpignan-DTL specification", Staging
store). The other two serve the faster grade, where the tile scheduler's and
the read address ports left the least time at 800 ps. The top's scoreboard
counts each accepted tile command one cycle late, from a register, and a
queue entry's write enable is `ts_cmd_valid` gated by an entry select from
registers, which the port does not see. The read master lowers `axi_arvalid`
for a cycle after each address handshake and loads the next address in that
cycle, so `axi_arready` reaches one register ("Perpignan-DTL interface",
Reads). The depth read still returns in four cycles, and a plane-mask tile
still fills in 32 cycles at eight pixels. It also adds AO22, NAND3, XNOR2
and a tie-high cell to every spare cluster and two `cfg_clk` spare flops at
the top, gives the top's spare flops clock leaves of their own, measures the
partition views' earliest-arrival shift without derates, and reads the
committed constraints in every routed-top repair session. The plan's "Speed
grades" section gives the cause, fix and cost of each class of path.

**Earlier releases.** Each release was signed off against the limits files
of its own commit, and its run is repeated from that commit: `git clone`
this repository, `git checkout` the commit, and run `make signoff` with an
empty build folder and the limits files as that commit holds them. Release
1.1 is commit `0b25c89` (run make-signoff-5, 194 minutes), the same design
without spare cells, whose guard revision adds 22 cells with new base
layers; release 1.0 is commit `3616e63` (run make-signoff-3, 158 minutes). The limits held for the
project today add power goals that release 1.0 misses (52.45 mW a lane
against 41.0 mW). At commit `3616e63` sign-off's lock item, which compares
the commit's limits files with today's, therefore fails, while every other
item judges the commit's own limits. That repeat has not been run. Release
1.1's limits files equal today's.

**RTL freeze.** The base revision's RTL and bench were frozen at commit
`d2018c9`. Release 2.0 changes the RTL as above, and the bench, unchanged
from commit `018b113`, holds residual and raw tiles to the read port's rate
from commit `3043c80` on. The guard revision's RTL and bench changes are
patches in `eco/guard/` that make applies to a copy.

## Targets and results

The figures are those of the 1,125 MHz grade in run make-signoff-10 (commit
`2586500`, the layout closed at 800 ps). Slack is at the slow corner (SS,
0.63 V, 100 C) and hold at every corner, with scan flops, clock gates, 5%
derates, the specification's uncertainty and extracted wires, from the
levels' release runs of sign-off. The top is timed on the partitions'
views, whose fast and typical views carry each output's earliest
clock-to-output and whose slow view its latest, and flat timing reads every
level's netlist and wires together.

| Target | Specification | Measured |
|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps, WNS >= 0 | +78.3 / +56.3 / +82.3 ps (sign-off); flat +80.8 ps at SS (guard revision +80.2 ps) |
| `cfg_clk` setup | 1778 ps | within the top's +82.3 ps (sign-off) |
| Hold, every corner | >= 0 | lane +2.2 ps, decode +7.7 ps, top +11.8 / +10.3 / +8.9 ps at SS / TT / FF (sign-off); flat +11.8 ps at SS, +2.2 ps at FF |
| Power on the workload | lane 41.0 mW, decode 21.5 mW, whole design 188.0 mW | 38.73 mW, 20.23 mW, 177.63 mW (guard revision 38.73 and 177.65 mW) |
| Depth/stencil read latency | at most 5 cycles | 4 cycles, both revisions (bench `workload`, guard bench) |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 (bench `workload`) |
| Residual and raw tiles | read port's rate | in steady state no beat held by `axi_rready`, and 68.000 / 132.000 / 260.000 cycles a record at the read port for residual 8-bit / residual 16-bit / raw tiles (tiles completing every 68.24 / 131.88 / 259.93 cycles on average), at LANE_PIXELS 8 and 4 (bench `stream_rate`, `residual_rate`, `raw_back_to_back`) |
| Insertion delay | 600 ps (cfg_clk 700 ps) | core_clk 460.1 ps mean, 492.0 ps at most, cfg_clk 476.3 ps from the core_clk port at SS (flat) |
| Skew | 100 ps, 80 ps in a partition | 57.6 ps at SS, 47.7 ps at FF across the design (flat); lane 40.2 / 38.9 ps, decode 29.7 / 16.5 ps at SS / FF (`make check-partition-skew`); every level passes sign-off's clocks check, the top's port registers at most 34.7 ps from their mean against 44.45 ps |
| SLVT share | at most 32% of cells | lane 5.5% (guard lane 5.5%), decode 3.5%, top 12.2% on the routed levels (`make check-slvt`) |
| Outline | about 3:2 | 369.792 x 246.51 um, 1.50:1 |
| Utilization on the routed database | lanes 46%, decode 52% | 46.2% (guard lane 46.2%), 51.7% (`make check-utilization`) |
| Channels between partitions | at most 10 um | 2.15 to 2.20 um between lanes, 8.64 um under them |
| Routing layers | partitions M1-M5, top M1-M7, M8-M9 power | sign-off's routing check at every level |
| Static IR drop | 1% at each partition, 1% at the top | lane 0.43%, decode 0.29%; top 0.61% (estimates: each bank counts its Liberty power plus 3 mW) |
| Placed cells | about 124,000 | 134,117 on the routed levels (4 x 28,611 + 15,570 + 5,103, as `make check-slvt` counts them), spare cells included |
| Spare cells | every level's base layers | lane 15 clusters, decode 12, top 7, none in use in the base revision (`make check-spares`) |
| DRC, LVS | clean | every level passes sign-off's drc (on its sampled windows) and lvs |
| Slew, capacitance, fanout | the limits of the kit and constraints | every level passes sign-off's electrical check |
| Functional ECO | at most 150 cells a partition, equivalent to the patched RTL | metal-only: 22 spares taken, 0 cells added, moved or removed, 113 nets rewired on V1-V4 and M2-M5; the guard lane gives SIGNOFF PASS (+77.5 ps, hold +2.2 ps) |
| Both revisions at the top | flat timing, scan shift and four-state pass | base: flat +80.8 ps setup at SS, +2.2 ps hold at FF; guard: flat +80.2 ps, +2.3 ps; scan shift and four-state pass in both (`make checks`, `make checks-guard`) |

Against release 1.2, the lane's hold at FF fell by 8.9 ps to +2.2 ps, and
the top's setup rose by 39.6 ps. In flat timing the lane's worst hold path
is a scan link (`u_writer.write_mask[3]` to an interpolator register's
`SI`). Release 1.2's own figures are in `runs/make-signoff-8.rst`.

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
| `make signoff` | every level from its RTL to GDS, the guard ECO, the hand-off views of both revisions, a release run of sign-off (`--release`: every check, nothing open) of each level of both revisions in both speed grades and the project's own checks; about four and a half hours (run make-signoff-10: 4 h 24 min), outside CI |
| `make guard-sources` | copies of the RTL and the bench with the guard revision's patches (`eco/guard/`) applied |
| `make lane-guard`, `make abstracts-guard` | the metal-only guard ECO on the routed base lane's spare cells (`eco/guard_eco.tcl`) with its report of changed layers, and the guard lane's views |
| `make checks-guard` | the project's own checks on the guard revision |
| `make lane-report`, `make decode-report`, `make top-report` | cell counts, Vt mix, utilization, timing and congestion of a placed level |
| `make model` | the Murphi models of the slot lifecycle and the lane arbitration |
| `make checks`, `make test-checks` | the project's own checks (four-state simulation, scan shift through every chain, SLVT share, spare cells, utilization, outline and channels, clock skew within each routed partition, flat timing across the hierarchy), and each check on its failing case |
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
