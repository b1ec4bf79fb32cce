top-route-repair-1
==================

This run tried the repair stage on the routed top (``make top-route-repair``,
``flow/scripts/top_route_repair.tcl``) on the database of run top-route-5,
after finding why the repair hook of run top-route-6 broke the routing.

Why detailed routing broke 409 nets
-----------------------------------

The hook of run top-route-6 loaded the routed ``5_2_route.odb`` in a new
OpenROAD session, buffered one net, dropped the wires of the two nets that the
buffer touched and ran ``detailed_route``. Every net of a routed database
keeps its global-route guide (6,457 of 6,490 nets have both a guide and a
wire), and the router takes every net with a guide as a net to route. Its
track assignment therefore placed the whole design again over the stored
wires::

    [INFO DRT-0157] Number of guides:     52878
    [INFO DRT-0184] Done with 23667 vertical wires in 13 frboxes and 17563 horizontal wires in 9 frboxes.
        Completing 20% with 51619 violations.
    Error: checkConnectivity break, net _0004_

Two further trials on the same database located the fault.

* With the guides of every untouched net cleared, track assignment took only
  the 17 wires of the three changed nets, but the first iteration still
  reported 116,144 violations at 80%, all against the stored wires of
  untouched nets. The router does not read back the wires of a database
  loaded in a new session as clean routing.
* In the session that had routed the design, a second ``detailed_route``
  after the same edit placed every guide again, but its first iteration had 0
  violations up to 60% and 1 at 70%, where the trial was stopped. The
  router's own state, and not the database, is what keeps such a route clean.

An incremental detailed route of only the changed nets is therefore not
available in a session of its own. The stage drops every signal wire instead
and routes again from the guides, in which only the changed nets differ, as
the closing notes of the sign-off kit describe for ASAP7.

The stage on run top-route-5
----------------------------

The stage extracts the routed top with OpenRCX and the platform's rules (as
sign-off does), reports the figures that it works on, and keeps the database
unchanged if nothing misses. Otherwise it removes the fill, repairs slew and
capacitance, setup and hold at sign-off's limits on an incremental global
route, legalizes only the new cells, routes again, fills and joins the
supplies.

::

    Routed top before repair: setup WNS 33.0 ps (slow), hold WNS -3.7 ps (fast), 1 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 136 hold buffers.
    Repair on the routed top: 138 new or moved cells, 275 nets changed
    Dropped the wires of 6320 nets
    [INFO DRT-0199]   Number of violations = 0.
    Routed top after repair: setup WNS -53.9 ps (slow), hold WNS -2.4 ps (fast), 2 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - pins over the slew limit
     - 1 (``u_lane3/scan_in[0]``, 291 ps)
     - 2 (``u_lane3/scan_in[0]`` 278.9 ps, ``wire4144/Y`` 271.7 ps)
   * - setup WNS at SS, this session
     - +33.0 ps
     - -53.9 ps (``u_lane3/scan_in[0]``)
   * - hold WNS at FF, this session
     - -3.7 ps
     - -2.4 ps
   * - router violations
     - 0
     - 0, in 4 iterations

The route itself came back clean, and the re-route took about as long as the
flow's own detailed route. The repair did not fix the scan net. Its one new
buffer split the 223 um net in two, and the router took both halves on M2
again, so each half still broke the slew limit and the net's setup in the
func mode (its 320 ps budget) failed. The hold figures of this session are
not sign-off's, because with both corners loaded cfg_clk takes the wrong
latency, and the first version of the stage left those paths out of hold
only. The stage now repeats every net over ``DTL_MAX_WIRE_LENGTH`` (100 um)
as the repair on global routing does, and leaves the cfg_clk register paths
out of setup as well.

Not checked in this run: sign-off of the repaired database, since the flow
moved on to the new budgets and margins of runs partitions-route-4 and
top-route-7.
