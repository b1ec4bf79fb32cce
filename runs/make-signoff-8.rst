make-signoff-8
==============

``make signoff`` on a fresh clone of commit ``ee9fec6``, empty build folder
and home folder, from 08:31 UTC, on 15 cores. It is the release run of
release 1.2. Against run make-signoff-7 it changes one thing in the flow:
the partitions' fast and typical Liberty views carry each output's earliest
clock-to-output, where ``write_timing_model`` writes only the latest
(finding D3, "Perpignan-DTL physical plan", Partition views).

The clone was brought forward once, at 11:13 during the top's routing, to
``127f37b``: the two tops' rows of ``runs/signoff.csv`` and the plan's and
review's text, which no stage reads. The tops' sign-off runs, which compare
the record, started after it. The rows came from sign-off runs on a trial
top (below), built from the same partitions and the same flow.

Trial
-----

From 08:31, beside this run, the clone of run make-signoff-7 was brought to
``ee9fec6`` and its views, top (synthesis to GDS), hand-off, flat timing
and both tops' sign-off were made again on that run's partitions. Those
partitions are byte for byte this run's (``6_final.def`` of the lane and
the decode partition compared, and their fast views). The trial's top gave
flat timing +17.2 ps setup at SS and +8.4 ps hold at FF, and both tops
passed every sign-off group but ``record``: the top's cell area had risen
from 528.0 to 559.4 um2, beyond the record's 2%. That is what the record
now holds.

Views
-----

The shift of each output, earliest minus latest arrival at the port,
largest first (``build/flow/abstracts/*_fast.early``):

.. code-block:: text

    dtl_decode fast: 258 outputs, axi_arvalid -84.4 / -80.6 ps (rise / fall),
                     fill_valid -65.8 / -63.7, fill_plane_valid -65.6 / -63.4
    dtl_decode typ:  axi_arvalid -110.4 / -108.7
    dtl_lane fast:   138 outputs, ds_rsp_valid -148.1 / -152.4,
                     ds_req_ready -140.3 / -149.7, done_valid -46.5 / -49.8
    dtl_lane typ:    ds_rsp_valid -186.2 / -188.7

The decode partition's fast arc from ``core_clk`` to ``fill_plane_valid``
fell from 192.3 to 126.7 ps at the smallest load of its table.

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

The partitions' flow did not change from run make-signoff-7, and their
routed databases are byte for byte that run's. Against release 1.1, with
the spares and the partitions' 15% slew margin, a lane draws 0.08 mW more
on the workload and the decode partition 0.12 mW more; the guard lane's
setup fell by 0.6 ps, and no other partition slack fell.

Spares and the metal-only ECO
-----------------------------

Spare cells per level (``3_spares.rpt``), as in run make-signoff-7:

.. code-block:: text

    dtl_lane    clusters 15 on a 3 x 5 grid, 360 cells, 38.054 um2, spare share 1.43%, farthest free point 17.7 um
    dtl_decode  clusters 12 on a 4 x 3 grid, 288 cells, 30.443 um2, spare share 2.05%, farthest free point 19.1 um
    dtl_top     clusters 7 on a 6 x 4 grid, 168 cells, 17.758 um2, spare share 3.16%, farthest free point 41.0 um

The guard ECO (``6_eco.log``):

.. code-block:: text

    u_ds_port.lost_bank_q is spare_12_sdfh_1 on clknet_leaf_24_core_clk_regs, scan after hold7340 and before u_arbiter.bank_write_data\[22\]$_DFF_P_
    u_ds_port.lost_last_q is spare_12_sdfh_0 on clknet_leaf_24_core_clk_regs, scan after hold4970 and before spare_12_sdfh_1
    Rerouting 49 changed nets, 29 of them with wires removed
    Spares taken: SDFHx1 2, AND2x2 3, OR2x2 3, AOI21x1 2, OR3x1 1, NOR2x1 2, INVx2 5, NAND2x1 1, AND4x1 2, AND3x1 1
    ECO cells: 0 added, 0 removed, 0 resized, 0 moved (0 added or moved, bound 150)

``6_eco_layers.txt``: 90 nets of 29,528 changed, on V1, M2, V2, M3, V3, M4,
V4 and M5 only. Sign-off's ``frozen`` check of ``dtl_lane_guard`` passed
with ``base_layers``, ``placement``, ``pins``, ``outline`` and
``clock_tree`` kept, and its equivalence with the patched RTL passed.

Top
---

.. image:: images/make-signoff-8.png
   :alt: Routed top of run make-signoff-8 with its partitions

*Routed top and partitions of this run, drawn by the script of* ``make
picture`` *(SRAMs in brown, standard cells in blue, fill and taps left out).*

With the earliest arrivals in the fast view, the hold repair after the tree
inserted 980 hold buffers (``4_1_cts.log``). The routed top holds 1,061
cells named ``hold*``; walked back through buffers to their source, 313 pad
the decode partition's ``fill_data`` bus and 283 its ``fill_plane_data``
bus, 168 the ``ts_cmd_addr`` inputs, and the rest other partition outputs,
ports and the top's own cells. Those buses' 208 bits are shifted by 22 to 26 ps at FF.
The top's cell area rose from 528.0 to 559.4 um2 and its power by 0.08 mW
against run make-signoff-7.

The routed-top repair:

.. code-block:: text

    both corners  setup WNS 42.4 ps (slow), hold WNS 7.3 ps (fast, cfg_clk paths left out): nothing to repair
    typical       hold WNS -15.2 ps -> 6.2 ps, 7 hold buffers
    slow          hold WNS 2.3 ps -> 10.1 ps, 2 hold buffers, setup WNS 40.8 -> 42.7 ps
    fast          hold WNS 6.4 ps, setup WNS 219.4 ps: nothing to repair

Both tops passed their release runs, with every partition judged by its own
run (``levels``):

.. code-block:: text

    SIGNOFF PASS dtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtl_top_guard: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top setup +42.7 ps at SS (release 1.1: +48.7 ps), hold +10.1 / +10.6 /
+6.4 ps at SS / TT / FF (release 1.1: +11.7 / +17.2 / +7.5 ps), power on
the workload 178.54 mW (guard top 178.55 mW; release 1.1: 178.19 mW), static
drop 0.61%, port registers at most 23.2 ps from their mean. The TT hold fell
by 6.6 ps against release 1.1, within the 10 ps that the release allows.

Project checks
--------------

``make checks``, ``make checks-guard`` and ``make test-checks`` passed:
four-state simulation, scan shift of every level's chains, SLVT share
(lane 5.2%, decode 3.1%, top 9.2%), spare cells, utilization (lane 46.8%,
decode 52.9%), outline and channels, and flat timing:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    slow  func     17.2    10.1 | core_clk  19794  447.1  398.5  469.2   70.7
    fast  func    180.8     8.4 | core_clk  19794  293.2  257.5  319.9   62.4

(guard revision: setup +16.9 ps, hold +10.1 ps at SS and +8.4 ps at FF).
The two fill paths that failed in run make-signoff-7 now pass; the worst
FF hold path in flat timing is a ``cfg_clk`` register's D, and the worst
``core_clk`` one a spare flop's output into a link register's scan input
(+9.9 ps).

Flat setup at SS is +17.2 ps against +37.4 ps in release 1.1, a fall of
20.2 ps. The worst path is the same class as in runs make-signoff-6 and -7:
``ts_cmd_valid``, whose budget is taken from a register in the decode
partition, into ``u_scoreboard.outstanding[3][1]``, captured on the top's
free register tree, whose root sits behind the repair buffers ``wire2835``,
``wire2834`` and ``load_slew2833`` since the top's 14 spare flops joined
that tree and spread it over the core. Run top-route-16 traced this cost
(about 25 ps of flat setup) and showed that hanging the spare flops on the
existing leaves instead broke flat hold, so they stay sinks of the tree.
Flat setup is 6.0 ps above run make-signoff-7.

``make signoff`` ended at 12:32 with ``PASS: signoff`` (4 h 1 min). Every
level of both revisions gave SIGNOFF PASS in its release run and the
project's checks passed on the run's databases, so this run releases 1.2 at
commit ``127f37b``.
