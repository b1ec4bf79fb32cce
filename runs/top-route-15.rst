top-route-15
============

This run rebuilt the top from the clock tree on with one change to the clock
hook, for a miss that run top-route-14 brought to the guard revision: its
flat setup at SS fell to -13.7 ps on the depth/stencil inputs of lane 3
(``make checks-guard`` on the top of run top-route-14), where the top of run
top-route-13 gave +29.2 ps on the same interface.

Cause
-----

The failing path (``checks-guard``, slow corner, func mode)::

   320.00  809.81 v input external delay
     2.89  812.70 v ds_req_quad[18] (in)
   104.65  917.35 v hold3491/Y (HB4xp67_ASAP7_75t_R)
    29.48  946.83 v input208/Y (BUFx2_ASAP7_75t_L)
    ...    (seven hold buffers of the lane, 200 ps)
    27.11 1200.25 v u_lane3/guard_cell_17/Y (AND3x1_ASAP7_75t_R)
    45.39 1245.64 v u_lane3/guard_cell_14/Y (OR3x1_ASAP7_75t_R)
    38.78 1284.43 v u_lane3/guard_cell_12/Y (OA21x2_ASAP7_75t_R)
   -13.70   slack (VIOLATED)

Run top-route-14 fed each root of the top's tree from the root buffer by a
line of its own, so the root buffer drove ten lines instead of seven, and
every line slowed by about 12 ps. The other groups took fewer delay stages;
lane 3's line, the longest, has none, and arrived 12 ps after the targets at
both corners (452.4 and 307.0 ps against 450 and 295 ps, where run
top-route-13 gave 440.1 and 296.3 ps). The top's hold repair then padded the
depth/stencil inputs to lane 3 for those 12 ps at FF (the HB4xp67 above, 105
ps at SS), which the base lane's margin on these inputs (+96.5 ps flat) hid
and the guard's three cells on the ready path did not.

Fix
---

Before the delay stages, the hook times every group's line without delay
stages, and where the latest arrives after a target, raises both targets by
the larger excess::

    Clock group u_lane3 without delay stages: 453.7 ps (slow) and 308.1 ps (fast)
    Clock targets raised by 13.1 ps from 450 and 295 ps

A first try raised each target to the latest arrival alone (453.7 and
308.1 ps): the other groups then met the slow target and stayed 10 to 24 ps
short of the fast one, since their delay stages cannot gain at FF without
gaining more at SS (``FLW-0903`` on core_1 and cfg), and it was stopped at
the tree. Raised by the same excess, the groups arrive at 458.6 to 469.1 ps
(slow) and 285.7 (cfg) to 307.2 ps (fast), and the top's registers at a
mean of 464.9 ps (slow) and 298.0 ps (fast) at the tree's estimate, where
lane 3 sits 12 ps early at SS and 9 ps late at FF.

Result
------

The repair sessions on the routed top::

    Routed top before repair: setup WNS 50.8 ps (slow), hold WNS 5.7 ps (fast, cfg_clk paths left out), 0 slew and 0 capacitance violations
    Routed top before repair: setup WNS 51.5 ps (slow), hold WNS 7.6 ps (slow), 0 slew and 0 capacitance violations
    Routed top: nothing to repair
    Routed top before repair: setup WNS 194.4 ps (fast), hold WNS 3.2 ps (fast), 0 slew and 0 capacitance violations
    Repair on the routed top: 1 new or moved cells, 2 nets changed
    Routed top after repair: setup WNS 194.2 ps (fast), hold WNS 7.4 ps (fast), 0 slew and 0 capacitance violations

Sign-off's slack and clocks groups (``--only parasitics,slack,clocks``)::

    PASS  slack        30 of 30 items passed, 18 s
    PASS  clocks       16 of 16 items passed, 52 s
    figures: period_ns=0.889 setup_slack_ns=0.046888 hold_slack_ns=0.009502

Flat timing, base (``make check-flat-timing``) and guard revision
(``check-flat-timing`` with ``CHECK_REVISION=guard``)::

    base   slow  func     22.4     9.7 | core_clk  19636  461.2  429.3  493.2   63.9 | cfg_clk      45  472.2  470.7  472.9    2.2
    base   fast  func    172.1     6.0 | core_clk  19636  305.8  278.4  343.7   65.3 | cfg_clk      45  286.3  284.6  287.1    2.4
    base   Interface ds_in    setup 150.8 ps hold 98.7 ps
    guard  Worst setup slack 23.7 ps, from axi_arready to u_decode/u_read.axi_araddr[5]$_SDFFE_PP0P_/D
    guard  Interface ds_in    setup 27.0 ps hold 99.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-14
     - top-route-15
   * - setup at SS (ps, sign-off)
     - +48.9
     - +46.9
   * - hold at SS / TT / FF (ps, sign-off)
     - +23.9 / +22.0 / +11.8
     - +9.7 / +14.8 / +9.5
   * - port registers from their mean, worst corner (ps)
     - 16.5 (FF)
     - 16.1 (SS)
   * - flat setup at SS / hold at FF, base (ps)
     - +20.3 / +4.2
     - +22.4 / +6.0
   * - flat ``ds_in`` setup at SS, base / guard (ps)
     - +96.5 / -13.7
     - +150.8 / +27.0
   * - flat mean insertion at SS (ps)
     - 452.2
     - 461.2

Whole sign-off runs and checks
------------------------------

``make handoff`` passed on this top. The whole runs of both revisions' tops
(``--record``, four threads each, side by side with the fresh-clone run
make-signoff-2 for their first 20 minutes)::

    PASS  ir           2 of 2 items passed, 708 s
    PASS  drc          3 of 3 items passed, 2683 s
    figures: ... cell_area_um2=525.57 wire_length_um=68299 power_mw=236.23 period_ns=0.889 setup_slack_ns=0.046888 hold_slack_ns=0.009502 ...
    SIGNOFF PASS dtl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtl_top_guard: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds both tops' figures from these runs. ``make
checks`` and ``make checks-guard`` passed (four-state, scan shift, SLVT share
10.5% at the top, utilization, outline and channels, flat timing):

.. code-block:: text

    guard  slow  func     23.7     9.7 | core_clk  19644  461.2  429.3  493.3   64.0 | cfg_clk      45  472.2  470.7  472.9    2.2
    guard  fast  func    172.4     6.0 | core_clk  19644  305.8  278.4  343.7   65.4 | cfg_clk      45  286.3  284.6  287.1    2.4

The top keeps 9.5 ps of hold at FF at sign-off and 6.0 ps in flat timing;
the guard ECO re-routes only the lane, whose own sign-off keeps its hold
margin, and the guard revision's flat hold equals the base revision's.
