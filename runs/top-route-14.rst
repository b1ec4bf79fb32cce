top-route-14
============

This run rebuilt the top from its placed database (``3_place.odb`` of run
top-route-13) with one change to the clock hook, ``top_cts_post.tcl``, for
the two misses that run top-route-13 left: the top's port registers 53.5 ps
from their mean and flat setup -11.9 ps on the ``ts_cmd`` inputs.

Cause
-----

On the routed top of run top-route-13 the top's core_clk registers, grouped
by the clock gate they sit behind, arrived at TT (means from its sign-off
database, ``portreg`` and branch reports read with OpenSTA)::

    ungated                              112 mean   407.7 min   392.6 max   419.0
    u_link.u_fill_clock_gate.u_icg       129 mean   346.5
    u_link.u_plane_clock_gate.u_icg       87 mean   323.6
    u_queue.u_cmd_clock_gate.u_icg        30 mean   356.8
    u_queue.gen_entry[0..3] gates      4 x 30 mean   362.8 to 364.5
    all 478 mean 361.6

The tree builder had left four roots on the clock port's net: the free
registers' tree (behind three of its own delay buffers, ``delaybuf_20`` to
``_22``), the clock gates' tree and two split copies. The hook fed all four
from one line of buffers, which it ended at the first root. The free tree's
root stood 130 um from that line's last buffer (157.4, 94.8 against 28.7,
84.8 um), on one unbuffered net, and its first stage took 52.7 ps at TT
where the line's 40 um stages take 17 to 20 ps::

    17.9  224.6 ^ clock_core_feed_buffer_4/Y (BUFx16f_ASAP7_75t_L)
    52.7  277.2 ^ delaybuf_20_core_clk/Y (BUFx16f_ASAP7_75t_SL)

So the 112 free registers, among them the scoreboard and queue-control
registers that the ``ts_*`` ports reach, came 46 ps after the mean, whose
hold budget of 0 put four to seven hold buffers on each ``ts_cmd`` input
(210 ps at SS on ``ts_cmd_valid``). The attempt of run top-route-12 delayed
the gated queue entries instead; it moved the mean and cost setup.

Fix
---

The hook now, before it builds any line:

- takes the divider's gate off the built tree first, then maps every top
  core_clk register to its root (the load of the clock port's net it lies
  below) and its branch (the clock gate nearest above it, or none);
- under each root, gives every branch but the latest delay stages ahead of
  its gate's clock pin until its registers' mean meets the latest branch's
  at the slow and the fast corner (the same two-cell solve as the groups);
- feeds each root from the root buffer through a line of its own, ending at
  that root, with delay stages that bring the mean of its own registers to
  the target.

The hook's own lines from the run's tree step::

    Clock branch free below delaybuf_20_core_clk: 112 registers at 321.8 ps (slow) and 189.2 ps (fast)
    Clock branch u_link.u_fill_clock_gate.u_icg below clock_leaf_repeat_buffer_2: 129 registers at 339.6 ps (slow) and 199.8 ps (fast)
    Clock branch u_link.u_plane_clock_gate.u_icg below clock_leaf_repeat_buffer_2: 87 registers at 307.9 ps (slow) and 183.5 ps (fast)
    Clock group branch_0: 1 BUFx2_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_SL, arrives at 348.9 ps (slow) and 205.6 ps (fast)
    Clock group core_0: 1 feed buffers over 29.2 um
    Clock group core_1: 4 feed buffers over 154.8 um
    Clock group core_2: 4 feed buffers over 129.7 um
    Clock group core_3: 4 feed buffers over 128.0 um
    Clock group core_0: 1 BUFx2_ASAP7_75t_R, 12 BUFx2_ASAP7_75t_SL, arrives at 459.1 ps (slow) and 302.0 ps (fast)
    Clock group core_1: 0 BUFx2_ASAP7_75t_R, 9 BUFx2_ASAP7_75t_SL, arrives at 450.1 ps (slow) and 284.6 ps (fast)
    Clock group core_2: 0 BUFx2_ASAP7_75t_R, 11 BUFx2_ASAP7_75t_SL, arrives at 453.8 ps (slow) and 289.8 ps (fast)
    Clock group core_3: 0 BUFx2_ASAP7_75t_R, 11 BUFx2_ASAP7_75t_SL, arrives at 451.8 ps (slow) and 288.4 ps (fast)

The queue's gated branches under the other two roots were within one delay
stage of their root's latest branch and got none.

Routed result
-------------

The same branches on the routed top, at TT::

    ungated                              112 mean   366.6 min   347.7 max   378.0
    u_link.u_fill_clock_gate.u_icg       129 mean   359.3
    u_link.u_plane_clock_gate.u_icg       87 mean   374.0
    u_queue.u_cmd_clock_gate.u_icg        30 mean   359.6
    u_queue.gen_entry[0..3] gates      4 x 30 mean   352.8 to 364.0
    all 478 mean 362.8

The branch means now lie within 21 ps of each other, against 84 ps. The
repair sessions on the routed top::

    Routed top before repair: setup WNS 50.9 ps (slow), hold WNS 4.9 ps (fast, cfg_clk paths left out), 0 slew and 0 capacitance violations
    Routed top: nothing to repair
    Routed top before repair: setup WNS 49.8 ps (slow), hold WNS -1.0 ps (slow), 0 slew and 0 capacitance violations
    Repair on the routed top: 4 new or moved cells, 8 nets changed
    Routed top after repair: setup WNS 49.3 ps (slow), hold WNS 20.5 ps (slow), 0 slew and 0 capacitance violations
    Routed top before repair: setup WNS 189.7 ps (fast), hold WNS 3.0 ps (fast), 0 slew and 0 capacitance violations
    Repair on the routed top: 14 new or moved cells, 28 nets changed
    Routed top after repair: setup WNS 189.1 ps (fast), hold WNS 6.6 ps (fast), 0 slew and 0 capacitance violations

Sign-off's slack and clocks groups (``--only parasitics,slack,clocks``)::

    PASS  slack        30 of 30 items passed, 19 s
    FAIL  clocks       16 of 17 items passed, 53 s
        fail pending/port_skew/*: nothing fails under the pending row dtl_top:clocks:port_skew/*: remove the row
    figures: period_ns=0.889 setup_slack_ns=0.048888 hold_slack_ns=0.0118

    port_skew/func/FF/core_clk: 0.016487 ns (at most 0.04445), u_scoreboard.ts_done_slot[1]$_DFF_P_/CLK at 0.2972, mean 0.2807; 0 of 151 port registers over

The pending rows of the port registers (both revisions' tops) and of flat
timing are removed. ``make check-flat-timing``::

    Interface axi_in   setup 20.3 ps hold 59.9 ps
    Interface ts       setup 35.8 ps hold 80.9 ps
    Interface scan     setup 131.0 ps hold 82.2 ps
    slow  func     20.3    17.5 | core_clk  19636  452.2  423.5  486.7   63.2 | cfg_clk      45  455.9  454.3  456.5    2.2
    fast  func    172.5     4.2 | core_clk  19636  298.7  270.9  341.2   70.3 | cfg_clk      45  276.6  274.9  277.3    2.3
    PASS: flat timing

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-13
     - top-route-14
   * - setup at SS (ps, sign-off)
     - +4.6
     - +48.9
   * - hold at SS / TT / FF (ps, sign-off)
     - +16.1 / +20.8 / +11.4
     - +23.9 / +22.0 / +11.8
   * - port registers from their mean, worst corner (ps)
     - 53.5 (FF)
     - 16.5 (FF)
   * - flat setup at SS / hold at FF (ps)
     - -11.9 / +6.1
     - +20.3 / +4.2
   * - flat skew at SS / FF (ps)
     - 93.1 / 89.4
     - 63.2 / 70.3
   * - flat ``ts`` interface setup at SS (ps)
     - -11.9
     - +35.8

Flat setup is now bound by the decode partition's AXI4 inputs (+20.3 ps) and
flat hold by the fill links into the top's link registers at FF (+4.2 ps),
whose plane branch now arrives with the others instead of 38 ps early.

Whole sign-off runs
-------------------

``make handoff`` passed on this top. The whole runs of both revisions' tops
(``signoff run signoff/dtl_top.toml --record`` and the same for
``dtl_top_guard``), each at seven threads, side by side::

    PASS  clocks       16 of 16 items passed, 72 s
    PASS  ir           2 of 2 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  drc          3 of 3 items passed, 1772 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... wire_length_um=68329 power_mw=236.21 period_ns=0.889 setup_slack_ns=0.048888 hold_slack_ns=0.0118 ...
    SIGNOFF PASS dtl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    figures: ... setup_slack_ns=0.026829 hold_slack_ns=0.0118 ...
    SIGNOFF PASS dtl_top_guard: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 0.820% on VDD and 0.818% on VSS (at u_lane2 and u_lane3),
and the port registers lie 11.2, 13.2 and 16.5 ps from their mean at SS, TT
and FF. ``runs/signoff.csv`` now holds both tops' figures from these runs.
``make check-slvt``: top 10.1% SLVT (448 of 4,434 cells).
