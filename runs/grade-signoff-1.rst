grade-signoff-1
===============

A whole trial at 800 ps on the partitions of run grade-route-3, with the
flow of commit ``16ea6fd``: sign-off of both partitions in both grades with
``--record``, the guard ECO and its sign-off, and the top with the late
scoreboard count (commit ``8393f49``). The machine stopped while the top was
in its routed repair, and its build folder was lost, so this record holds
only the figures that were read off during the run.

The four partition runs passed and wrote their rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ps)
     - Hold, worst (ps)
     - Power (mW)
   * - ``dtl_lane``
     - SIGNOFF PASS
     - +81.8
     - +3.7
     - 38.73
   * - ``dtl_lane_1250``
     - SIGNOFF PASS
     - +37.8
     - +3.7
     - 43.00
   * - ``dtl_decode``
     - SIGNOFF PASS
     - +68.4
     - +10.6
     - 20.72
   * - ``dtl_decode_1250``
     - SIGNOFF PASS
     - +4.3
     - +10.6
     - 22.99

The guard lane failed. The ECO took each new cell's input from the buffered
copy with the most setup slack, which was often the driver's own net. The
reset register's net then carried the new loads as well as its own, its slew
rose to 349 ps (368 ps at the inputs of the spares in cluster 12, beyond the
electrical limit), and its path to ``fill_plane_credit`` missed setup by
56.8 ps. The ECO now takes the nearest copy among those that keep 20 ps of
setup and 10 ps of hold through the new pin, add no slew violation and keep
the design's worst setup (commit ``79ef794``). That rule was not run in this
trial.

The top, on these partitions, had +29.1 ps of setup after its clock tree and
+35.0 ps at SS after routing, before the routed repair, with +1.3 ps of hold
at FF outside the ``cfg_clk`` paths that the repair handles in its fast
session. Its sign-off, the hand-off views and the project's checks were not
reached.
