top-route-7
===========

The top was built again on the views of run partitions-route-4, with three
changes of the physical plan: setup repair to 40 ps in the flow
(``SETUP_SLACK_MARGIN``), repeaters on every top net over 100 um on global
routing (``DTL_MAX_WIRE_LENGTH``), and the repair stage on the routed top.
The run was routed three times. Its first routing showed a new slew miss on a
clock net, which led to routing the clock on M6 and M7. The second routing met
setup and slew, but flat timing then missed hold on paths from core_clk to
cfg_clk and sign-off failed the clock tree checks. The third, with the clock
on M4 to M7, repeated the first. Run top-route-8 fixed the clock net at its
cause.

Hold on the depth/stencil inputs
--------------------------------

With the lanes' pin margin, the top no longer had to add delay in front of the
lanes. The tree's repair inserted 6 hold buffers where run top-route-5 had
inserted 1,023, most of them on ``ds_req_*``::

    [INFO RSZ-0032] Inserted 6 hold buffers.

Flat timing reads +24.9 ps of hold on the depth/stencil inputs at FF (was
+12.5 ps in run top-route-5).

Clock slew after detailed routing
---------------------------------

The first routing ended with two pins over the slew limit, both on a clock
net, which the repair stage cannot buffer::

    Routed top before repair: setup WNS 30.9 ps (slow), hold WNS 9.0 ps (fast), 2 slew and 0 capacitance violations
    Repair on the routed top: 0 new or moved cells, 0 nets changed

    clock_leaf_split_buffer_5/A           200.00  215.93  -15.93 (VIOLATED)
    clock_leaf_split_buffer_4/A           200.00  213.39  -13.39 (VIOLATED)

The clock hook splits a leaf whose loads lie far apart and puts copies of the
leaf buffer on the leaf's input net. Here that net,
``clknet_1_1_0_core_clk_regs``, ran from its driver at x = 78.8 um to copies
at 148, 206 and 220 um along the channel, and the router took it on the lower
layers. The top's clock nets are now routed on M6 and M7 alone
(``top_grt_pre.tcl``). The second routing had no pin over the limit, and the
repair stage kept the database::

    Routed top before repair: setup WNS 50.9 ps (slow), hold WNS 13.0 ps (fast), 0 slew and 0 capacitance violations
    Routed top: nothing to repair

Flat timing
-----------

Flat timing on the second routing met setup at both corners and missed hold::

    slow  func      3.1   -22.1 | core_clk  19636  441.6  405.6  491.8   86.2 | cfg_clk      45  459.7  458.1  460.8    2.7
    fast  func    177.7    -1.0 | core_clk  19636  287.2  252.2  334.8   82.6 | cfg_clk      45  277.7  275.9  278.7    2.9
    Worst hold slack -22.1 ps, from u_scoreboard.tiles[13]$_SDFF_PP0_/QN to u_cfg_slave.error_clear_request[0]$_SDFF_PP0_/SI

.. list-table::
   :header-rows: 1

   * - Interface class
     - setup at SS, top-route-5 (ps)
     - setup at SS, top-route-7 (ps)
     - hold at FF, top-route-5 (ps)
     - hold at FF, top-route-7 (ps)
   * - ``ds_`` inputs
     - +156.2
     - +145.8
     - +12.5
     - +24.9
   * - ``ds_`` outputs
     - +142.3
     - +177.7
     - +53.0
     - +48.6
   * - ``axi_`` inputs
     - -17.8
     - +26.6
     - +18.9
     - +25.4
   * - ``axi_`` outputs
     - +103.5
     - +68.0
     - +42.3
     - +50.6
   * - fill links
     - +352.9
     - +269.1
     - +12.7
     - +6.7
   * - done links
     - +338.5
     - +344.8
     - +43.2
     - +30.2
   * - command link
     - +465.7
     - +398.6
     - +58.7
     - +74.3
   * - ``ts_`` ports
     - -3.1
     - +41.6
     - +40.0
     - +39.4
   * - ``cfg_`` ports
     - +297.6
     - +277.0
     - +13.6
     - +12.4
   * - scan ports
     - +10.1
     - +3.1
     - +26.8
     - +25.4

The derived budgets closed setup on the AXI4 inputs (+26.6 ps, was -17.8 ps)
and the flow's setup margin closed it on the tile scheduler inputs (+41.6 ps,
was -3.1 ps). The hold misses lie between the top's own core_clk and cfg_clk
registers. The tree and the clock hook had estimated the clock wires on M5,
but they were now routed on M6 and M7, whose lower resistance made the routed
core_clk tree 13 ps faster than in run top-route-5 (mean 441.6 ps) while
cfg_clk, behind its gate, came 6 ps later (459.7 ps). The cfg_clk hold paths
are repaired only after the tree, one corner a session, so nothing later saw
the change.

Whole sign-off of the second routing
------------------------------------

The top's sign-off run on the same database found the same hold misses, and
two more in the clock tree::

    FAIL  slack        24 of 30 items passed, 25 s
        fail hold/func/SS: -0.022106 ns (at least 0), u_scoreboard.tiles[13]$_SDFF_PP0_/QN to u_cfg_slave.error_clear_request[0]$_SDFF_PP0_/SI; 4 of 2291 endpoints miss, by 0.05816 ns in all
    FAIL  clocks       11 of 16 items passed, 82 s
        fail port_skew/func/SS/core_clk: 0.067749 ns (at most 0.04445), u_link.lane_fill_plane_valid$_DFF_P_/CLK at 0.4907, mean 0.423; 1 of 151 port registers over
        fail slew/func/TT: 66.392 ps (at most 60), u_scoreboard.tiles[15]$_SDFF_PP0_/CLK; 9 of 523 pins over

On M6 and M7 alone, every leaf net climbs a via stack to each of its sinks,
which raised the leaves' clock slew at TT past 60 ps, and the link register
behind the long split net arrives 68 ps after the port registers' mean. A
third routing kept the clock nets off M2 and M3 only (M4 to M7). It gave
exactly the figures of the first routing (setup +30.9 ps, hold +9.0 ps, the
same two clock pins over the slew limit), so the layers were not the cause.
The net is long because the leaf split hangs copies 70 to 140 um away on one
input net with five large loads, about 2.7 kohm and 50 fF on M4 and M5.
Run top-route-8 keeps the clock on every layer and gives each far copy a
repeater halfway.

The sign-off run also failed ``lvs`` on two M2 shapes of the database that
the GDS lacked (at 70.674, 76.257 um and 204.636, 96.615 um, next to the split
buffers). Run top-route-5 passed ``lvs``, and this routing was not kept, so
the cause was not looked into further. Not checked: drc and ir of this
database.
