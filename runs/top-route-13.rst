top-route-13
============

This run rebuilt the top from the floorplan with the flow of run
top-route-11 and one change for its flat timing miss: a scan port wired
straight to one partition's scan pin sits over that pin on the nearer die
edge, on M7, as the ``ds_`` and ``axi_`` ports do, in place of the west edge.
Twenty scan ports moved; the west edge keeps 147 ports::

    Placed 1283 ports beside their partition pins
    Placed 147 ports on the west edge, 0.611 um apart

The repair sessions on the routed top::

    Routed top before repair: setup WNS 1.3 ps (slow), hold WNS 11.6 ps (fast, cfg_clk paths left out), 0 slew and 0 capacitance violations
    Routed top: nothing to repair
    Routed top before repair: setup WNS 11.6 ps (slow), hold WNS -1.3 ps (slow), 0 slew and 0 capacitance violations
    Repair on the routed top: 1 new or moved cells, 2 nets changed
    Routed top after repair: setup WNS 11.6 ps (slow), hold WNS 16.1 ps (slow), 0 slew and 0 capacitance violations
    Routed top before repair: setup WNS 197.1 ps (fast), hold WNS 11.4 ps (fast), 0 slew and 0 capacitance violations
    Routed top: nothing to repair

The first session reads setup with the reference pins that the routing step
wrote into its constraints (1.3 ps), the one-corner sessions with the
committed constraints, as sign-off reads them (11.6 ps).

Flat timing
-----------

The scan interface went from -9.0 ps to +129.0 ps. The tile scheduler's
inputs now miss instead::

    FAIL: slow corner, func mode: setup slack -11.9 ps
    Interface axi_in   setup 21.3 ps hold 41.4 ps
    Interface ts       setup -11.9 ps hold 100.2 ps
    Interface scan     setup 129.0 ps hold 103.5 ps
    PASS: slow corner, shift mode

The ``ts_cmd`` inputs reach the ungated scoreboard and queue-control
registers, which arrive about 50 ps after the top registers' mean (run
top-route-11). Their hold budget of 0 counts from that mean, so the repair
after the tree puts four or five hold buffers on each of these inputs (run
top-route-12: 130 ps on ``ts_cmd_slot[0]``), and flat timing, which adds
about 35 ps of clock derates that the top's own sign-off does not see, finds
their setup short. The flat margin of these inputs was +16.9 ps in run
top-route-9 and +4.3 ps in run top-route-11, so it moves with each
placement. It shares its cause with the port registers' spread: the tree
builder's 23 delay buffers bring the ungated register branch about 50 ps after
the gated ones.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dtl_top.toml``) passed 28
groups; ``clocks`` stayed open on the pending row, and ``record`` failed only
on the figures recorded from run top-route-9, which ``runs/signoff.csv`` now
gives from this run::

    PASS  slack        30 of 30 items passed, 26 s
    OPEN  clocks       13 of 16 items passed, 61 s
        fail port_skew/func/FF/core_clk: 0.053542 ns (at most 0.04445), u_scoreboard.ts_done_slot[1]$_DFF_P_/CLK at 0.3367, mean 0.2831; 27 of 151 port registers over
    PASS  ir           2 of 2 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 487 s
    PASS  drc          3 of 3 items passed, 1236 s
    FAIL  record       17 of 19 items passed, 0 s
        fail setup_slack_ns: 0.00458, recorded as 0.034889 (within 0.0178)
        fail wire_length_um: 67648, recorded as 69451 (within 1.39e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11
     - top-route-13
   * - setup at SS (ps, sign-off)
     - +22.9
     - +4.6
   * - hold at SS / TT / FF (ps, sign-off)
     - +8.1 / +21.3 / +8.7
     - +16.1 / +20.8 / +11.4
   * - port registers from their mean, worst corner (ps)
     - 53.8 (FF)
     - 53.5 (FF)
   * - static drop on VDD
     - 0.82%
     - 0.82%
   * - flat setup / hold at SS (ps)
     - -9.0 / +8.1
     - -11.9 / +16.1
   * - flat skew at SS (ps)
     - 93.2
     - 93.1
   * - wire length (um)
     - 69,706
     - 67,648

The top's own worst setup path is now one of the ``ts_cmd`` inputs too
(+4.6 ps at SS). ``make checks`` passed four-state simulation, scan shift,
SLVT share (top 9.6%), utilization and outline, and failed flat timing as
above.

``make handoff`` passed on this top, and the guard top's whole run, with ir,
drc and lvs on the guard-merged GDS, passed 28 groups with ``clocks`` open on
the same row. Run with ``--record``, it wrote the guard top's first figures
to ``runs/signoff.csv``.

Next: bring the ungated register branch to the gated ones' arrival at its
cause, in the tree builder's delay buffers ahead of the register tree's root
(``delaybuf_20`` to ``_22``, 23 in all), not by delaying the gated branches,
which moves the mean that the port budgets count from (run top-route-12).
