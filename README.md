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

*Routed top of the layout closed at 800 ps (run make-signoff-9), drawn from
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
below and under "Targets and results" give that run's figures.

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

**1,250 MHz grade (release 2.0), not signed off yet.** The product adds a
faster speed grade from the same silicon: `core_clk` at 1,250 MHz (800 ps at
SS) and `cfg_clk` at 1,600 ps, with the port delays kept in picoseconds.
Every level is now built once, closed at 800 ps, and signed off under both
grades' limits (`signoff/*_1250.toml` for the faster grade; "Perpignan-DTL
specification", Speed grades). The first whole run of that layout, run
make-signoff-9 from a fresh clone, gave SIGNOFF PASS in the release runs of
both partitions and the guard lane in both grades, but the project's flat
timing fails in both grades, so no release is named and release 1.2 stays
the signed-off release. Its open items stand in `tb/pending`. The flow now
makes the scan enable's own paths false at setup alone, so that hold repair
pads them again (commit `7c6e1ba`); no whole run has taken that change
through every level yet.

| Figure, run make-signoff-9 | 1,125 MHz grade | 1,250 MHz grade |
|---|---|---|
| Setup at SS, lane / guard lane / decode (sign-off) | +81.8 / +80.3 / +68.4 ps | +37.8 / +32.5 / +4.3 ps |
| Setup at SS, top (sign-off's timing group) | +113.4 ps | +24.4 ps |
| Hold, top (sign-off's timing group) | +10.1 / +11.2 / +6.3 ps at SS / TT / FF | the same layout |
| Power on the workload, whole design | 178.17 mW (guard revision 178.19 mW; goal 188.0) | 197.81 mW (197.83 mW; goal 208.8) |
| Hold at FF, lane / decode (sign-off) | +3.7 / +10.6 ps | the same layout |
| Flat timing, func mode | +84.6 ps setup at SS, +3.7 ps hold at FF | -4.4 ps setup at SS (`axi_arready` into the decode partition's `arvalid` register), +3.7 ps hold at FF |
| Flat timing, shift mode | -29.3 ps hold at SS, -4.2 ps at FF (`scan_enable` to the top's spare flops) | the same |
| Power on the workload, lane / decode | 38.73 / 20.72 mW (goals 41.0 / 21.5) | 43.00 / 22.99 mW (goals 45.5 / 23.8) |
| SLVT share, lane / decode / top | 5.5% / 6.5% / 13.1% | the same layout |

Release 2.0 changes the RTL in two places, where the tile scheduler's and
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
`d2018c9`. The 1,250 MHz grade changes the RTL as above, and the bench is
unchanged since commit `018b113`. The guard revision's RTL and bench changes are patches in `eco/guard/`
that make applies to a copy.

## Targets and results

Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at every corner,
with scan flops, clock gates, 5% derates, the specification's uncertainty and
extracted wires, from the levels' whole sign-off runs. The top is timed on
the partitions' views, whose fast and typical views carry each output's
earliest clock-to-output and whose slow view its latest, and flat timing
reads every level's netlist and wires together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup, lane / decode / top | 889 ps, WNS >= 0 | +58.1 / +32.7 / +42.7 ps (sign-off); flat +17.2 ps at SS (guard revision +16.9 ps) | make-signoff-8 |
| `cfg_clk` setup | 1778 ps | within the top's +42.7 ps (sign-off) | make-signoff-8 |
| Hold, every corner | >= 0 | lane +11.1 ps, decode +12.7 ps, top +10.1 / +10.6 / +6.4 ps at SS / TT / FF (sign-off); flat +10.1 ps at SS, +8.4 ps at FF | make-signoff-8 |
| Power on the workload | lane 41.0 mW, decode 21.5 mW, whole design 188.0 mW | 38.89 mW, 20.73 mW, 178.54 mW (guard revision 38.89 and 178.55 mW) | make-signoff-8 |
| Depth/stencil read latency | at most 5 cycles | 4 cycles, both revisions | bench `workload`, guard bench |
| Plane-mask tile cycles x LANE_PIXELS | at most 264 | 32 x 8 = 256 | bench `workload` |
| Residual and raw tiles | read port's rate | raw tile every 257 cycles of 260 beats; residual-8 at 0.93 beats a cycle | bench `raw_back_to_back`, `residual_rate` |
| Insertion delay | 600 ps (cfg_clk 700 ps) | core_clk 447.1 ps mean, 469.2 ps at most, cfg_clk 456.8 ps from the core_clk port at SS (flat) | make-signoff-8 |
| Skew | 100 ps, 80 ps in a partition | 70.7 ps at SS, 62.4 ps at FF across the design (flat); lane 34.9 ps, decode 28.9 ps; every level passes sign-off's clocks check, the top's port registers at most 23.2 ps from their mean against 44.45 ps | make-signoff-8 |
| SLVT share | at most 32% of cells | lane 5.2% (guard lane 5.2%), decode 3.1%, top 9.2% on the routed levels (`make check-slvt`) | make-signoff-8 |
| Outline | about 3:2 | 369.792 x 246.51 um, 1.50:1 | make-signoff-8 |
| Utilization on the routed database | lanes 46%, decode 52% | 46.8% (guard lane 46.8%), 52.9% (`make check-utilization`) | make-signoff-8 |
| Channels between partitions | at most 10 um | 2.15 to 2.20 um between lanes, 8.64 um under them | make-signoff-8 |
| Routing layers | partitions M1-M5, top M1-M7, M8-M9 power | sign-off's routing check at every level | make-signoff-8 |
| Static IR drop | 1% at each partition, 1% at the top | lane 0.42%, decode 0.35%; top 0.61% (estimates: each bank counts its Liberty power plus 3 mW) | make-signoff-8 |
| Placed cells | about 124,000 | 139,396 on the routed levels (4 x 29,506 + 16,571 + 4,801, as `make check-slvt` counts them), spare cells included | make-signoff-8 |
| Spare cells | every level's base layers | lane 360, decode 288, top 168 (`3_spares.rpt`) | make-signoff-8 |
| DRC, LVS | clean | every level passes sign-off's drc (on its sampled windows) and lvs | make-signoff-8 |
| Slew, capacitance, fanout | the limits of the kit and constraints | every level passes sign-off's electrical check | make-signoff-8 |
| Functional ECO | at most 150 cells a partition, equivalent to the patched RTL | metal-only: 22 spares taken, 0 cells added, moved or removed, 90 nets rewired on V1-V4 and M2-M5; the guard lane gives SIGNOFF PASS (+37.1 ps, hold +11.1 ps) | make-signoff-8 |
| Both revisions at the top | flat timing, scan shift and four-state pass | base: flat +17.2 ps setup at SS, +8.4 ps hold at FF; guard: flat +16.9 ps, +8.4 ps; scan shift and four-state pass in both (`make checks`, `make checks-guard`) | make-signoff-8 |

Flat setup fell from +37.4 ps in release 1.1 to +17.2 ps: the top's 14
spare flops join its free register tree and spread it over the core, which
costs the `ts_cmd` inputs into the scoreboard that much
(`runs/make-signoff-8.rst`, traced in run top-route-16). The top's hold at
TT fell by 6.6 ps, within the 10 ps that the release allows.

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
| `make signoff` | every level from its RTL to GDS, the guard ECO, the hand-off views of both revisions, a release run of sign-off (`--release`: every check, nothing open) of each level of both revisions in both speed grades and the project's own checks; about four and a half hours (run make-signoff-9: 4 h 23 min), outside CI |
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
