top-route-6
===========

This run tried to close the two misses that run top-route-5 left, with two
changes, and was set aside.

* The decode partition's AXI4 inputs got a budget of 540 ps in place of 500 ps,
  so that its own flow covers the 40 ps of clock derates that flat timing
  counts from a reference register in a lane (run top-route-5). The partition
  was routed again (run decode-route-4) and passed its whole sign-off run with
  setup +15.7 ps (``axi_arready`` to ``u_read.axi_araddr[27]``) and hold +3.5 ps.
* The top's repair on global routing repeated every net longer than 120 um.
  It found one, the scan net that had failed the slew limit::

      [INFO RSZ-0037] Found 1 long wires.
      [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

The new views changed the top's placement, tree and repair throughout, and
its sign-off run (stopped in drc, which had passed on the same grid in run
top-route-5) failed three groups where run top-route-5 failed one::

    FAIL  slack        28 of 30 items passed, 17 s
        fail hold/func/FF: -0.003381 ns (at least 0), ds_req_wdata[501] to u_lane3/ds_req_wdata[117]; 67 of 2291 endpoints miss, by 0.09171 ns in all
    FAIL  electrical   17 of 19 items passed, 17 s
        fail slew/func/SS: 1 pins over; worst place2735/A 0.2135 ns (at most 0.2)
    FAIL  clocks       14 of 16 items passed, 47 s
        fail slew/func/TT: 71.895 ps (at most 60), u_scoreboard.tiles[14]$_SDFF_PP0_/CLK; 13 of 523 pins over
    PASS  ir           2 of 2 items passed, 314 s

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
   * - sign-off groups failed
     - electrical (1 pin)
     - slack, electrical, clocks
   * - hold at FF (views)
     - +1.4 ps
     - -3.4 ps, 67 depth/stencil inputs
   * - flat setup (SS)
     - -17.8 ps (``axi_arready`` into the decode partition)
     - -5.0 ps (``ts_cmd_valid`` to a queue clock gate)
   * - flat hold (FF)
     - +6.7 ps
     - -3.1 ps (decode to ``u_link.lane_fill_plane_valid``)

The AXI4 path now meets in flat timing, and the same derate effect moves the
worst flat setup to the tile scheduler inputs of the top's own logic, whose
budget is the locked 400 ps. The depth/stencil input hold of the lanes, 1.4 ps
in run top-route-5, and the fill link's flat hold both sit within a few ps
of zero after routing, whatever the repair on global routing reached with its
15 ps margin. These last violations need a repair on the routed database.

A repair after detailed routing was tried on this run's routed database, as
a hook of the routing step: extract the wires, buffer the nets over the slew
limit with ``repair_design``, legalize, drop the wires of every net on a new
or moved cell, and route again. The repair found and buffered the one slew
miss::

    Routed top before repair: 1 pins over the slew limit
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    Repair on the routed top: 2 nets to route again

but ``detailed_route`` on the loaded, routed database routed every net
again, reported 409 broken nets it had not been asked to touch
(``checkConnectivity break, net _0004_`` and so on) and stopped with a
segmentation fault after five minutes. The hook was not kept. The flow went back to the settings of run top-route-5, the
best routed top, and its results were rebuilt from them.
