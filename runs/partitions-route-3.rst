partitions-route-3
==================

Both partitions were built again from a clean build folder to GDS, then from
the clock tree on, after ``cts_post.tcl`` changed: an output port that gets a
buffer after the tree now keeps its net, and the driver side moves to a new
one (run top-route-2). The lane buffers ``scan_out[0]`` this way, and the
decode partition no port. Both passed a whole sign-off run on the rebuilt
databases, with figures within a few tenths of a ps of run partitions-route-2::

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane`` route-2
     - ``dtl_lane`` route-3
     - ``dtl_decode`` route-2
     - ``dtl_decode`` route-3
   * - setup slack at SS (ps)
     - +37.8
     - +38.1
     - +27.0
     - +27.0
   * - hold slack (ps)
     - +6.2
     - +6.8
     - +9.8
     - +9.8
   * - wire length (um)
     - 149,510
     - 149,590
     - 96,651
     - 96,651
   * - power (mW)
     - 52.54
     - 52.55
     - 24.23
     - 24.23

The views for the top were written again from these databases, one session
a corner. Their mean register arrivals after the clock pin, which the top's
clock hook aims at, are 174.1 ps (SS), 138.3 ps (TT) and 120.4 ps (FF) for the
lane, and 151.9, 116.2 and 96.6 ps for the decode partition.
