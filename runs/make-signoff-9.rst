make-signoff-9
==============

``make signoff`` on a fresh clone of commit ``43c8ef7``, empty build folder
and home folder, from 16:43 UTC, on 15 cores. It is the first whole run of
the layout closed at 800 ps for both speed grades. It names no release: the
project's flat timing fails in both grades, and the tops' release runs had
to be repeated outside the make (below).

Partitions
----------

The lane and the decode partition reached GDS at 18:15, and their four
release runs passed with the figures that run grade-signoff-1 had recorded,
to the digit:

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
     - Hold at SS / TT / FF (ps)
     - Power at 889 / 800 ps (mW)
     - Release 1.2 setup, hold, power
   * - ``dtl_lane``
     - +81.8
     - +37.8
     - +13.7 / +6.8 / +3.7
     - 38.73 / 43.00
     - +58.1, +11.1, 38.89
   * - ``dtl_lane_guard``
     - +80.3
     - +32.5
     - +13.7 / +6.9 / +3.7
     - 38.74 / 43.01
     - +37.1, +11.1, 38.89
   * - ``dtl_decode``
     - +68.4
     - +4.3
     - +30.7 / +17.4 / +10.6
     - 20.72 / 22.99
     - +32.7, +12.7, 20.73

The lane's hold at FF fell by 7.4 ps against release 1.2, within the 10 ps
that the grade allows; its worst hold path is a scan link
(``u_writer.write_mask[3]`` to an interpolator register's ``SI``), as in run
grade-route-3. The lane's TT hold fell by 4.3 ps.

Guard ECO
---------

The ECO took 22 spares (2 SDFHx1 and 20 gates) and no other cell, rerouted
53 nets and changed the wiring of 111 nets on V1 to V4 and M2 to M5. The tap
rule of commit ``79ef794`` took 8 inputs from buffered copies, each with at
least 24 ps of setup and 19 ps of hold through the new pin:

.. code-block:: text

    Tap of spare_12_and2_1/A: net4029 of 8 copies, 55.8 um away, setup 235.6 ps, hold 212.1 ps
    Tap of spare_13_and4_0/B: net4780 of 8 copies, 38.6 um away, setup 32.0 ps, hold 52.1 ps
    Tap of spare_12_and3_0/C: net7658 of 8 copies, 20.2 um away, setup 24.2 ps, hold 51.9 ps
    ECO lane, slow corner: setup WNS 32.5 ps, hold WNS 13.7 ps
    ECO lane, fast corner: setup WNS 136.1 ps, hold WNS 3.7 ps

The guard lane's first release runs passed every group but ``record``, which
held release 1.2's guard figures (setup +37.1 ps) and no 1,250 MHz row. The
rows were written from those runs (commit ``8aa9efd``, brought into the
clone at 19:43), and both runs were repeated into folders of their own and
moved into place when they had passed:

.. code-block:: text

    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_guard_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top
---

The top met its targets at every step before routing's repair, as in run
grade-signoff-1. The routed repair, one corner a session on the extracted
wires and the committed constraints:

.. code-block:: text

    typical  hold WNS -0.1 ps -> 11.0 ps, 3 hold buffers
    slow     hold WNS 3.9 ps -> 9.7 ps, setup WNS 33.9 -> 35.2 ps
    fast     hold WNS 2.6 ps -> 7.1 ps, setup WNS 168.0 -> 157.4 ps

The routed top holds 1,072 cells named ``hold*`` (1,061 in release 1.2).
Walked back through buffers to their source, 273 pad the decode partition's
``fill_data`` bus and 161 its ``fill_plane_data`` bus (596 together in
release 1.2), 127 the ``ts_cmd_addr`` inputs (168) and 386 start at the
top's own flops. Walked forward, 344 chains end at a top flop's ``D`` and
182 at a top flop's ``SI``. So measuring the views' shift without derates
took 162 buffers off the fill buses, but the count did not fall, and the
cause of the padding on the top's own scan links was not traced in this run.

The four tops' release runs started at 20:48, beside the project's checks.
Two of them stopped in sign-off's routing check when the machine ran out of
memory (``openroad exited with -9``): four top runs at three threads, the
flat timing sessions and four runs of some groups for the record had been
started together. The 1,125 MHz tops' runs had also counted each lane with
the 43.0 mW of the 1,250 MHz run, since their configurations named no
partition run and sign-off found both grades' runs of the same GDS under
``build/signoff``. The 1,125 MHz configurations now name their partitions'
runs (commit ``40c3acd``). All four runs were stopped, the tops' record rows
were written from runs of the groups that give the recorded figures, and
the four release runs were started again, outside the make.

Sign-off's groups that give the recorded figures, run on the routed top
in each configuration (``--only size,placement,routing,power,slack,sdc,
constrained,exceptions``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at SS / TT / FF (ps)
     - Power (mW)
     - Release 1.2 setup, hold, power
   * - ``dtl_top``
     - +113.4
     - +10.1 / +11.2 / +6.3
     - 178.17
     - +42.7, +10.1 / +10.6 / +6.4, 178.54
   * - ``dtl_top_guard``
     - +113.4
     - +10.1 / +11.2 / +6.3
     - 178.19
     - +42.7, the same, 178.55
   * - ``dtl_top_1250``
     - +24.4
     - +10.1 / +11.2 / +6.3
     - 197.81
     -
   * - ``dtl_top_guard_1250``
     - +24.4
     - +10.1 / +11.2 / +6.3
     - 197.83
     -

The top's cell area rose from 559.4 to 569.1 um2 with the new spare kinds,
and its wire length fell from 69,815 to 67,662 um.

The four release runs, started again at 21:14 and 21:19 at two threads each,
had passed 25 groups each by 22:00 (every group but mutants, drc, levels,
goals and record), with the figures above.

Project checks
--------------

Four-state simulation, scan shift of every level's chains, SLVT share
(lane 5.5%, decode 6.5%, top 13.1%), spare cells, utilization (lane 46.2%,
decode 52.9%) and outline and channels passed in both revisions. Flat timing
failed in both grades and both revisions:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    889 ps
    slow  func     84.6    10.1 | core_clk  19796  458.8  428.6  483.7   55.1
    slow  shift  3725.3   -29.3 | core_clk  19796  458.8  428.6  483.7   55.1
    fast  func    218.1     3.7 | core_clk  19796  303.4  280.3  328.4   48.1
    fast  shift  5621.4    -4.2 | core_clk  19796  303.4  280.3  328.4   48.1
    800 ps
    slow  func     -4.4    10.1
    fast  func    129.1     3.7

``cfg_clk`` reaches its 47 registers at 475.9 ps at SS, with 2.9 ps of skew.
The guard revision gives the same figures but -4.2 ps of setup at 800 ps.

* Shift mode hold: ``scan_enable`` reaches the top's spare flops' ``SE``
  through two buffers (``wire2660``, ``wire2651``) and arrives 72.7 ps after
  the budget's reference edge at SS (497.8 ps), while ``spare_0_sdfh_1``,
  on ``cfg_clk``, is clocked at 512.8 ps through its own leaf buffer and
  needs the enable held until 527.0 ps. Since commit ``bda12d9`` the flow
  makes the scan enable's own paths false at hold as well as setup, so no
  level pads them, while the project's flat timing times the enable in
  shift mode with its 0 ns minimum input delay. Sign-off holds the enable
  constant in each mode and does not see these paths. The flow now makes
  them false at setup alone, so that hold repair pads them as in release
  1.2 (commit ``7c6e1ba``), which rebuilds every level and has not been run.
* Setup at 800 ps: ``axi_arready`` to ``u_decode/u_read.arvalid_register``,
  -4.4 ps at SS in flat timing, where the decode partition alone keeps
  +4.3 ps against its budget. This is the case of design review finding
  G3, and the path was not traced further in this run.

``make test-checks`` showed every check failing on its bad case.

``make signoff`` ended at 21:06 (4 h 23 min) with ``FAIL: signoff:
lane-guard checks checks-guard top-signoff`` (four times) ``power-summary``,
the last since the stopped top run had left no report. Open items stand in
``tb/pending``.

.. image:: images/make-signoff-9.png
   :alt: Routed top of run make-signoff-9 with its partitions

*Routed top and partitions of this run, drawn by the script of* ``make
picture`` *(SRAMs in brown, standard cells in blue, fill and taps left out).*
