make-signoff-6
==============

``make signoff`` on a fresh clone of commit ``295108d``, empty build folder
and home folder, from 21:52 UTC, on 15 cores. It is the first run with spare
cells in every level and the guard revision as a metal-only ECO on them. The
clone was brought to ``72d772c`` about 75 minutes in, before the partitions'
sign-off runs had ended. Those commits change only documents and
``runs/signoff.csv``, with the partitions' figures measured on this run's own
databases (runs of sign-off's figure groups ahead of the release runs).

Trial in the working build
--------------------------

The spare stage was first run in the working build, where both partitions
were routed and the decode partition's whole sign-off run failed on two
faults of the stage:

.. code-block:: text

    fail pins: 528 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_0_xor2_0/VDD, ...
    error run: yosys exited with 1: final.v:56230: ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created

The supply connection skips ``dont_touch`` cells, and the stage set
``dont_touch`` before it. Every tie net also had its tie cell's name, which
the Verilog reader and the SPEF reader take for the same object. The stage
now joins the supplies first and names the tie nets ``..._low``. The guard
ECO was tried on that routed lane and needed two fixes before it routed: fill
cells, which the metal-only ECO no longer removes, were taken for patch cells,
and the spare flops' scan enable had to be compared at its root, past the
buffers of ``scan_enable``. The guard lane's logic group then passed,
``frozen`` with all five kept items.

Spares and the metal-only ECO
-----------------------------

Each level's ``3_spares.rpt`` (the lane's):

.. code-block:: text

    INVx2_ASAP7_75t_L            45      2.624
    SDFHx1_ASAP7_75t_L           30     10.935
    TIELOx1_ASAP7_75t_L          60      2.624
    total                       360     38.054
    clusters 15 on a 3 x 5 grid
    cells with spares 25223, without 24863, spare share 1.43%
    farthest free point from a cluster 17.7 um

The decode partition has 12 clusters (288 cells, 30.4 um2, 2.05%) and the top
9 (216 cells, 22.8 um2, 4.06% of its own cells).

The guard ECO took 22 spares from two clusters next to the depth/stencil port
and added, moved, resized and removed no cell:

.. code-block:: text

    Patch needs 2 SDFH, 30 free
    Patch needs 5 INV, 45 free
    u_ds_port.lost_bank_q is spare_12_sdfh_0 on clknet_leaf_24_core_clk_regs
    u_ds_port.lost_last_q is spare_12_sdfh_1 on clock_split_3
    ECO lane, slow corner: setup WNS 28.1 ps, hold WNS 30.6 ps
    Spares taken: SDFHx1 2, AND2x2 3, OR2x2 3, AOI21x1 2, OR3x1 1, NOR2x1 2, INVx2 5, NAND2x1 1, AND4x1 2, AND3x1 1
    ECO cells: 0 added, 0 removed, 0 resized, 0 moved (0 added or moved, bound 150)

The script re-routed the 51 nets whose pins changed. The detailed router
changed the wiring of 92 nets in all, 21 of them clock nets whose trunks it
moved, on V1 and M2 to M5 (``6_eco_layers.txt``):

.. code-block:: text

    nets changed 92 of 29521
    layer     removed    added
    V1            100      119
    M2            263      352
    M3            468      692
    M4            321      457
    M5            145      168

Sign-off's ``frozen`` check of ``dtl_lane_guard`` passed with
``base_layers``, ``placement``, ``pins``, ``outline`` and ``clock_tree`` kept,
``nets_rerouted`` 92, and equivalence with the patched RTL passed.

Partitions
----------

The decode partition passed its release run. The lane and the guard lane
failed one check each, electrical, on the same net of the base lane, and the
guard lane's record still held the release 1.1 ECO's 22 cells:

.. code-block:: text

    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dtl_lane (not signed off): 28 passed; failed: electrical
    SIGNOFF FAIL dtl_lane_guard (not signed off): 28 passed; failed: electrical, record
      fail slew/func/SS: 10 pins over; worst place3161/A 0.2134 ns (at most 0.2), _36276_/B 0.2134 ns (at most 0.2)
      fail eco_cells: 0, recorded as 22 (within 0.44)

The net is the output of ``u_expander.group_planes[6]``, an SDFHx1 flop
that drives nine loads, four of them buffers, over about 35 um. The resizer
had fixed it to the 200 ps limit on its estimate, and the routed wire came
out longer. With the spares in, the placement moved enough for one such net
to cross the limit, where release 1.1's lane passed. The partitions' resizer
now repairs slew with a 15% margin (``SLEW_MARGIN``), at placement and at
global routing, as the top's does with 20%.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold, worst (ps)
     - Power (mW)
     - Release 1.1 setup, hold, power
   * - ``dtl_lane``
     - +47.8
     - +10.0
     - 38.84
     - +56.1, +10.7, 38.81
   * - ``dtl_lane_guard``
     - +28.6
     - +10.0
     - 38.84
     - +37.7, +10.7, 38.81
   * - ``dtl_decode``
     - +15.2
     - +8.4
     - 20.67
     - +22.2, +9.2, 20.61

Setup fell by 8.3 ps in the lane, 7.0 ps in the decode partition and 9.1 ps
in the guard lane. The spares take about 40 um2 of each partition's core
after global placement, so detailed placement moved the logic around every
cluster, and the worst paths changed. The guard's patch costs 19.2 ps
against its base lane, about what release 1.1's cost (18.4 ps) with its 20
new cells placed beside their loads, so the guard lane's fall follows the
base lane's.

With the margin, the lane was rebuilt from placement in the working build
(flow of commit ``2da6298``, not a fresh clone) and its whole sign-off run
passed, electrical among its 29 groups:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 186 s
    figures: ... cell_area_um2=3925.9 wire_length_um=1.5371e+05 setup_slack_ns=0.058073 hold_slack_ns=0.011119
    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The decode partition and the guard lane were not rebuilt with the margin in
this session.

Top
---

The routed top's repair stage repaired hold in its typical session (5.8 to
12.6 ps, every signal net routed again) and found nothing to repair at SS
and FF. Both tops passed every group but ``levels``, which reads the lanes'
failed runs, and ``record``, whose cell area moved by 2.4%:

.. code-block:: text

    Routed top before repair: setup WNS 199.1 ps (fast), hold WNS 11.3 ps (fast), 0 slew and 0 capacitance violations
    SIGNOFF FAIL dtl_top (not signed off): 28 passed; failed: levels, record
      fail dtl_lane: build/signoff/dtl_lane/report.json says FAIL
      fail cell_area_um2: 524.01, recorded as 536.94 (within 10.7)

Sign-off read hold at FF at +1.0 ps where the stage read +11.3 ps. That is
10.3 ps of optimism in the stage's extraction, more than the 9.0 ps that set
its 10 ps margin, and the top's hold fell by 6.5 ps from release 1.1. The
path was not traced in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - top setup at SS (ps)
     - +48.7
     - +44.0
   * - top hold at SS / TT / FF (ps)
     - +11.7 / +17.2 / +7.5
     - +11.5 / +12.6 / +1.0
   * - flat setup at SS, base / guard (ps)
     - +37.4 / +38.3
     - +12.5 / +11.2
   * - flat hold at SS / FF (ps)
     - +11.7 / +7.5
     - +11.5 / +10.0
   * - core_clk insertion, mean and skew at SS (ps)
     - 458.2, 56.8
     - 454.0, 72.5
   * - power, whole design (mW)
     - 178.19
     - 178.24
   * - top's own cell area (um2)
     - 536.94
     - 524.01

Flat setup fell by 24.9 ps, more than the 10 ps that a change may cost
without its cause, on ``ts_cmd_slot[0]`` into ``u_scoreboard.outstanding``,
the scoreboard registers that were late in runs top-route-13 and -14. The
top's 18 spare flops joined its register tree, and the skew across the design
rose from 56.8 to 72.5 ps, so the tree is the likely cause. It was not traced
in this session.

Checks
------

``make checks`` and ``make checks-guard`` passed, spare cells, scan shift
through the spare links and four-state simulation among them. ``make
test-checks`` failed because the SLVT check's failing case could not swap the
``dont_touch`` spares to SLVT. Its input script now leaves them, and
``make test-checks`` repeated on the run's databases after the fix passed,
every check failing on its bad input (the spare check with a cut tie and a
flop off its leaf, and the ECO layer report with an unknown via, among
them). ``make signoff`` took 209 minutes and ended with FAIL for the
partitions' and tops' release runs and test-checks.

Not done: the decode partition and the guard lane with the slew margin, the
cause of the flat setup fall and of the top's FF hold reading, and a fresh
clone ``make signoff`` on the current flow, which release 1.2 needs.
