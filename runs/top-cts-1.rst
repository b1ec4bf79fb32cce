top-cts-1
=========

The top was synthesized, floorplanned and placed again on partition views
written from the routed partitions of run partitions-route-2, one session for
each corner and without the clock port's driving cell. The die follows the
resized lanes, 353.808 x 235.71 um (1.50:1). The placed top then went through
the flow's stock clock tree step, which failed.

Placement
---------

From ``3_place_top_summary.rpt``, with ideal clocks at the top and the
partitions' clock tree paths in their views (estimates)::

    Top cells in 3_place: 2272 (519 scan flops, 791 buffers), 1534 taps and endcaps, 5 partitions
    Setup WNS -16.7 ps, TNS -74.1 ps (slow corner), hold WNS 11.2 ps (fast corner), func timing

Clock tree
----------

The tree builder put 13 sinks, the partitions' clock pins among them, on a
macro tree, and the top's registers on trees of their own, without the plan's
common arrival target::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 13 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 112 sinks.
    [INFO RSZ-0094] Found 584 endpoints with setup violations.
       0* | ... | -613.123 |   -56695.7 |  -110254.4 |    584 | scan_out[11]
    [INFO RSZ-0046] Found 1861 endpoints with hold violations.
            0 | ... | -944.955 | -597474.938 | u_cfg_slave.write_address[5]$_DFFE_PP_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The port budgets of the top count from the registers' mean arrival, which the
stock step does not give them, and the two trees arrive far apart, so 1,861
hold endpoints missed by up to 945 ps, about one core period. The cause of
that figure, which lies on a scan link into a cfg_clk register, was not traced
further in this run.

Next
----

The top needs the clock structure of the physical plan, not the stock tree:
every register leaf at about 450 ps from the ``core_clk`` port, the top's own
leaves delayed to it, each partition's clock pin driven at 450 ps less the
clock tree path of its view (about 180 ps for the lane and 160 ps for the
decode partition), cfg_clk through the divider to the same target, and then
the repair after the tree with ``::clock_tree_built`` set, as the partitions
do. Routing, GDS, flat timing and the top's sign-off wait for that.
