make-signoff-10
===============

``make signoff`` on a fresh clone of commit ``2586500``, empty build folder
and home folder, from 03:46 UTC, on 15 cores. The commit mends the decode
partition's staging store: the fill distributor issues no read to the SRAM
of a buffered write, so the write buffer holds one entry and ``axi_rready``
stays high out of reset. It is also the first whole run with the scan
enable's own paths false at setup alone in the flow (commit ``7c6e1ba``), so
every level was rebuilt. Later commits were brought into the clone before
the steps that read them: the documents (``8627313``), the bench
(``3043c80``, before any release run), the record (``1269d19`` and
``7c7585e``, before the release runs reached ``record``) and the project's
checks (``a39aa5d``, before ``make checks``). None of them changes a flow
input.

Partitions
----------

The lane and the decode partition reached GDS at 04:46, and their four
release runs passed:

.. code-block:: text

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 889 ps (ps)
     - Setup at 800 ps (ps)
     - Hold at FF (ps)
     - Power at 889 / 800 ps (mW)
     - Run make-signoff-9
   * - ``dtl_lane``
     - +78.3
     - +34.3
     - +2.2
     - 38.73 / 43.00
     - +81.8, +37.8, +3.7, 38.73 / 43.00
   * - ``dtl_lane_guard``
     - +77.5
     - +32.1
     - +2.2
     - 38.73 / 43.01
     - +80.3, +32.5, +3.7, 38.74 / 43.01
   * - ``dtl_decode``
     - +56.3
     - +2.3
     - +7.7
     - 20.23 / 22.45
     - +68.4, +4.3, +10.6, 20.72 / 22.99

The decode partition has 758 fewer cells at synthesis (11,327) and 5.4% less
cell area (2,124.5 um2), since the second buffer entry and its 128-bit
multiplexer are gone, and 0.49 mW less power. Its setup at 889 ps fell by
12.1 ps against run make-signoff-9 and stays 23.6 ps above release 1.2's
+32.7 ps. The decode rows of the record were renewed from runs of sign-off's
figure groups on the routed partition before its release runs reached the
record (commit ``1269d19``). The lane's RTL is unchanged; its hold at FF fell
by 1.5 ps to +2.2 ps, since hold repair now pads the scan enable's paths
again; against release 1.2's +11.1 ps that is 8.9 ps less, within the
10 ps that the grade allows.

Mutants: the decode partition's draw caught 27 of 30 drawn and 20 of 20
control mutants, the lane's 28 of 30 and 19 of 20 with one set aside, as in
run make-signoff-9.

Guard ECO
---------

The ECO took 22 spares and no other cell, rerouted 53 nets and changed the
wiring of 113 nets on V1 to V4 and M2 to M5:

.. code-block:: text

    ECO lane, slow corner: setup WNS 32.1 ps, hold WNS 13.8 ps
    ECO lane, fast corner: setup WNS 134.7 ps, hold WNS 2.2 ps
    ECO cells: 0 added, 0 removed, 0 resized, 0 moved (0 added or moved, bound 150)
    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_guard_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Partition skew
--------------

The new check of skew within a partition (``make check-partition-skew``),
run on these databases:

.. code-block:: text

    dtl_lane    slow  4111 registers, 198.8 to 239.0 ps, skew 40.2 ps
    dtl_lane    fast  4111 registers, 120.6 to 159.5 ps, skew 38.9 ps
    dtl_decode  slow  2719 registers, 182.3 to 211.9 ps, skew 29.7 ps
    dtl_decode  fast  2719 registers, 104.2 to 120.8 ps, skew 16.5 ps
    guard lane  slow  40.2 ps, fast 39.0 ps

Top
---

The top reached GDS at 06:46. The routed repair, one corner a session on
the extracted wires and the committed constraints, with the slow corner at
800 ps:

.. code-block:: text

    Routed top after repair: setup WNS 113.8 ps (typ), hold WNS 7.9 ps (typ)
    Routed top after repair: setup WNS 22.7 ps (slow), hold WNS 12.4 ps (slow)
    Routed top after repair: setup WNS 156.8 ps (fast), hold WNS 7.0 ps (fast)

Sign-off's timing of the routed top, from the views of these partitions:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at SS / TT / FF (ps)
     - Power (mW)
     - Run make-signoff-9
   * - ``dtl_top``
     - +82.3
     - +11.8 / +10.3 / +8.9
     - 177.63
     - +113.4, +10.1 / +11.2 / +6.3, 178.17
   * - ``dtl_top_guard``
     - +82.3
     - +11.8 / +10.3 / +8.9
     - 177.65
     - +113.4, the same, 178.19
   * - ``dtl_top_1250``
     - -6.7
     - +11.8 / +10.3 / +8.9
     - 197.21
     - +24.4, the same, 197.81
   * - ``dtl_top_guard_1250``
     - -6.7
     - +11.8 / +10.3 / +8.9
     - 197.23
     - +24.4, the same, 197.83

The worst setup path in both grades is ``ts_cmd_slot[1]`` to
``u_scoreboard.slot_resident[0]``:

.. code-block:: text

    u_queue.gen_entry[3].addr[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.4967   reference of the budget
                              0.4000    0.8967 v input external delay
    hold4057/Y (BUFx2_ASAP7_75t_R)                                   0.9284
    hold2757/Y (BUFx2_ASAP7_75t_R)                                   0.9588
    input791/Y (BUFx2_ASAP7_75t_L)                                   0.9856
    hold2758/Y (BUFx2_ASAP7_75t_R)                                   1.0177
    hold2854/Y (BUFx3_ASAP7_75t_SL)                                  1.0397
    hold3980/Y (BUFx2_ASAP7_75t_R)                                   1.0831
    _1723_/Y (OR3x1_ASAP7_75t_R)                                     1.1413
    _1724_/Y (OA211x2_ASAP7_75t_SL)                                  1.1824
    u_scoreboard.slot_resident[0]$_SDFF_PP0_/CLK                     1.2262
                                        -0.0067   slack (VIOLATED)

The input carries five hold buffers (about 157 ps at SS), and the
scoreboard register is clocked 70 ps before the queue entry whose arrival
the budget counts from. The routed top holds 1,316 cells named ``hold*``
(1,072 in run make-signoff-9, 1,061 in release 1.2). Where the 244 new ones
sit, and why the repair pads this input at all when the register that it
reaches is clocked early, was not traced in this run. At 889 ps the same
path keeps +82.3 ps, 39.6 ps above release 1.2's +42.7 ps and 31.1 ps
below run make-signoff-9.

The top's cell area rose from 569.1 to 598.3 um2 and its wire length from
67,662 to 68,389 um. Those figures and the setup slack moved beyond the
record's 2% tolerance, so the 1,125 MHz tops' rows were renewed from runs of
sign-off's figure groups on this top while the release runs were under way
(commit ``7c7585e``), before those reached ``record``.

Project checks
--------------

Four-state simulation, scan shift of every level's chains, SLVT share
(lane 5.5%, decode 3.5%, top 12.2%), spare cells, utilization (lane 46.2%,
decode 51.7%), outline and channels (369.792 x 246.510 um, 1.5001:1;
channels of 2.148 to 2.196 um between lanes and 8.640 um under them) and
the new check of skew within a partition passed in both revisions, and
``make test-checks`` showed every check failing on its bad case, the new
one included (206.9 ps on a lane with 20 kilohms at one clock leaf's
driver). Flat timing passed at 889 ps and failed at 800 ps in both
revisions:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    889 ps
    slow  func     80.8    11.8 | core_clk  19657  460.1  434.4  492.0   57.6
    slow  shift  3519.0    11.8 | core_clk  19657  460.1  434.4  492.0   57.6
    fast  func    225.6     2.2 | core_clk  19657  305.0  284.0  331.7   47.7
    fast  shift  5555.1     2.2 | core_clk  19657  305.0  284.0  331.7   47.7
    800 ps
    slow  func     -8.2    11.8
    fast  func    136.6     2.2

The scan enable's paths now carry hold padding again, and the shift mode's
hold rose from -29.3 ps (run make-signoff-9) to +11.8 ps at SS and from
-4.2 to +2.2 ps at FF. At 800 ps the AXI4 inputs keep +12.7 ps in flat
timing (-4.4 ps in run make-signoff-9, design review G3), and only the
tile scheduler's inputs fail, on the path above. ``cfg_clk`` reaches its 47
registers at 476.3 ps at SS with 2.7 ps of skew. The guard revision gives
+80.2 ps and +2.3 ps at 889 ps and -8.8 ps at 800 ps.

Release runs and verdict
------------------------

The four tops' release runs started at 06:52 beside the project's checks,
at three threads each, and ended at 08:10:

.. code-block:: text

    SIGNOFF PASS dtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtl_top_guard: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL dtl_top_1250 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL dtl_top_guard_1250 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The 1,250 MHz tops' ``record`` failed on the cell area and the setup slack,
whose rows still held run make-signoff-9's figures; all four tops' rows
were then written from these release runs. ``make signoff`` ended at 08:10
(4 h 24 min) with ``FAIL: signoff: checks checks-guard top-signoff
top-signoff``, where both checks targets failed only on flat timing at
800 ps. The top's mutant draw caught 29 of 30 drawn and 19 of 20 control
mutants, as in the verification plan's table. Open items stand in
``tb/pending``.

.. image:: images/make-signoff-10.png
   :alt: Routed top of run make-signoff-10 with its partitions

*Routed top and partitions of this run, drawn by the script of* ``make
picture`` *(SRAMs in brown, standard cells in blue, fill and taps left out).*
