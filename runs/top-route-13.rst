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

SIGNOFF_RESULTS
