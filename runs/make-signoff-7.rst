make-signoff-7
==============

``make signoff`` on a fresh clone of commit ``5cbd733``, empty build folder
and home folder, from 03:33 UTC, on 15 cores. It is the release run of
release 1.2: spare cells in every level's base layers, the partitions'
resizer repairing slew with a 15% margin, and the guard revision as a
metal-only ECO on the base lane's spares.

The clone was brought forward twice while it ran, each time before any
stage or run that reads the changed files:

* at 03:49, during the partitions' routing, to ``00a74ab``: the open-item
  list emptied and the guard lane's rows of ``runs/signoff.csv`` refreshed.
  The record's partition figures all come from databases of the same flow:
  the lane's from a working build whose ``6_final`` netlist and DEF are byte
  for byte this run's, the decode partition's (already in ``5cbd733``) from
  sign-off's figure groups on the first attempt's databases, and the guard
  lane's from the first attempt's release run (below). The partitions'
  sign-off runs started after it;
* at 05:17, during the top's detailed routing, to ``def922d``: the routed-top
  repair sessions of one corner read the constraints after the extracted
  wires, and the hold margin is 5 ps (``flow/scripts/top_route_repair.tcl``
  and ``DTL_ROUTED_HOLD_MARGIN`` in ``flow/dtl_top/config.mk``, which only
  that stage reads; run top-route-17 found the cause). The stage started
  after it.

A first attempt from a fresh clone of ``910c436`` at 01:58 put the top's
spare flops on existing leaves. Run top-route-16, on run make-signoff-6's
partitions, showed that this broke flat timing, and the attempt was stopped
at the top's placement. Its routed lane, decode partition and guard lane are
byte for byte this run's (``6_final.def`` of each compared). Sign-off's
figure groups on its decode partition and its guard lane's release run gave
the figures that the record took; that release run lost its routing, drc
and gate-level simulation checks to the stop and counts for nothing else.

Partitions
----------

All three release runs passed:

.. code-block:: text

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold, worst (ps)
     - Power (mW)
     - Cell area (um2)
     - Release 1.1 setup, hold, power
   * - ``dtl_lane``
     - +58.1
     - +11.1
     - 38.89
     - 3925.9
     - +56.1, +10.7, 38.81
   * - ``dtl_lane_guard``
     - +37.1
     - +11.1
     - 38.89
     - 3925.9
     - +37.7, +10.7, 38.81
   * - ``dtl_decode``
     - +32.7
     - +12.7
     - 20.73
     - 2245.8
     - +22.2, +9.2, 20.61

The slew miss of run make-signoff-6 (213.4 ps on one flop output of the
lane) is gone with the 15% slew margin, and the lane's setup is 2 ps above
release 1.1's.

Spares and the metal-only ECO
-----------------------------

Spare cells per level (``3_spares.rpt``):

.. code-block:: text

    dtl_lane    clusters 15 on a 3 x 5 grid, 360 cells, 38.054 um2, spare share 1.43%, farthest free point 17.7 um
    dtl_decode  clusters 12 on a 4 x 3 grid, 288 cells, 30.443 um2, spare share 2.05%, farthest free point 19.1 um
    dtl_top     clusters 7 on a 6 x 4 grid, 168 cells, 17.758 um2, spare share 3.16%, farthest free point 41.0 um

At the top, a cluster goes only where at least 20 of the top's own cells
stand near the grid point; 7 points qualified here where 9 did in run
make-signoff-6, since the top's placement followed the partitions' new
views.

The guard ECO (``6_eco.log``):

.. code-block:: text

    Patch needs 2 SDFH, 30 free
    Patch needs 5 INV, 45 free
    u_ds_port.lost_bank_q is spare_12_sdfh_1 on clknet_leaf_24_core_clk_regs, scan after hold7340 and before u_arbiter.bank_write_data\[22\]$_DFF_P_
    u_ds_port.lost_last_q is spare_12_sdfh_0 on clknet_leaf_24_core_clk_regs, scan after hold4970 and before spare_12_sdfh_1
    Rerouting 49 changed nets, 29 of them with wires removed
    ECO lane, slow corner: setup WNS 29.1 ps, hold WNS 31.1 ps
    ECO lane, fast corner: setup WNS 154.6 ps, hold WNS 4.1 ps
    Spares taken: SDFHx1 2, AND2x2 3, OR2x2 3, AOI21x1 2, OR3x1 1, NOR2x1 2, INVx2 5, NAND2x1 1, AND4x1 2, AND3x1 1
    ECO cells: 0 added, 0 removed, 0 resized, 0 moved (0 added or moved, bound 150)

The detailed router changed the wiring of 90 nets (``6_eco_layers.txt``):

.. code-block:: text

    nets changed 90 of 29528
    layer     removed    added
    V1             89      110
    M2            245      328
    V2            254      432
    M3            447      648
    V3            307      505
    M4            300      429
    V4            277      315
    M5            145      164
    layers touched V1 M2 V2 M3 V3 M4 V4 M5

The stepping therefore changes the masks of V1 to V4 and M2 to M5, and no
other. Sign-off's ``frozen`` check of ``dtl_lane_guard`` passed with
``base_layers``, ``placement``, ``pins``, ``outline`` and ``clock_tree`` at
0 changes each, ``nets_rerouted`` 90, and its equivalence with the patched
RTL passed.

Top
---

.. image:: images/make-signoff-7.png
   :alt: Routed top of run make-signoff-7 with its partitions

*Routed top and partitions of this run, drawn by the script of* ``make
picture`` *(SRAMs in brown, standard cells in blue, fill and taps left out).*


The top's 14 spare flops joined its free register tree as in run
make-signoff-6: 137 sinks with the tree builder's dummy loads, an average
sink wire of 148.0 um, depth 4, and the repair buffers ``wire2834`` and
``wire2835`` at its root, below which every top register hangs.

The routed-top repair, with the sessions of one corner reading the
constraints after the wires:

.. code-block:: text

    both corners  setup WNS 40.7 ps (slow), hold WNS 4.0 ps (fast, cfg_clk paths left out): nothing to repair
    typical       hold WNS -15.6 ps -> 7.3 ps, 8 hold buffers
    slow          hold WNS 3.0 ps -> 9.4 ps, 1 hold buffer, setup WNS 41.6 -> 42.3 ps
    fast          hold WNS 3.9 ps -> 7.0 ps, 26 hold buffers, setup WNS 212.8 -> 208.2 ps

The typical session read -15.6 ps where the session of run make-signoff-6
had read +5.8 ps on its own top; the sessions now see the port paths as
sign-off does. Sign-off's hold of the top, worst at each corner: +9.5 ps at
SS, +10.3 ps at TT, +6.9 ps at FF (``ds_req_quad[14]`` into lane 2), where
run make-signoff-6 gave +11.5, +12.6 and +1.0 ps.

Both tops passed their release runs, with every partition judged by its own
run (``levels``):

.. code-block:: text

    SIGNOFF PASS dtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtl_top_guard: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top setup +40.3 ps at SS (release 1.1: +48.7 ps), hold +6.9 ps at FF (guard top +6.1 ps; release 1.1: +7.5 ps),
power on the workload 178.47 mW (guard top 178.48 mW; release 1.1: 178.19 mW),
cell area of the top's own logic 528.0 um2. The setup fall of 8.4 ps against
release 1.1 lies within the 10 ps that the release allows.

Project checks
--------------

``make test-checks`` passed. ``make checks`` and ``make checks-guard``
passed four-state simulation, scan shift, SLVT share, spare cells,
utilization and outline, and failed flat timing at FF in both revisions:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    slow  func     11.2     9.5 | core_clk  19794  448.8  398.4  475.8   77.4
    fast  func    167.8    -9.9 | core_clk  19794  294.6  257.4  323.7   66.3

    u_link.lane_fill_plane_valid$_DFF_P_/D  -9.87 (VIOLATED)
    u_link.lane_fill_valid$_DFF_P_/D        -1.99 (VIOLATED)

(guard revision: setup +11.7 ps, hold -9.9 ps on the same two endpoints).
Both are the top's link registers for the decode partition's fill outputs.
In the hold check the capture clock of ``u_link.lane_fill_plane_valid``
reaches it at 321.1 ps at FF (late derate in), through
``clock_leaf_split_buffer_8`` (44.5 ps, a long leaf) and the repair buffer
``wire2836``, and the launch clock reaches
``u_decode/u_fill.plane_valid_register`` at 266.4 ps.

The top's own timing reads this path through the decode partition's fast
Liberty view, whose arc from ``core_clk`` to ``fill_plane_valid`` is
186.3 ps (an OpenROAD session on the routed top with the fast views, the
wires extracted and the committed constraints); in flat timing the same
path takes 143.7 ps from the partition's clock pin. A Liberty view holds one
delay for each pin pair and serves setup and hold alike, and this one is
42.6 ps slower than the fastest path behind the pin, so the top's hold check
of that output is optimistic by as much. The top's repair therefore never
saw this miss, and only flat timing does. The other partition outputs were
not compared.
The fix, left for a later run, is a scripted ECO on the routed top that
pads the hold misses that flat timing finds, or a hold margin in the top's
flow on paths from partition outputs.

The run therefore does not release 1.2: every level's release run gave
SIGNOFF PASS, but the project's flat timing check failed. ``make signoff``
ended at 07:29 (3 h 56 min, slower than run make-signoff-6 since other runs
shared the machine for part of it) with ``FAIL: signoff: checks
checks-guard``.
