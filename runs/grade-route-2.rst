grade-route-2
=============

Both partitions again at 800 ps, with the decode partition's new read
address handshake (commit ``444df83``), 40 ps more setup on the lane's clock
gate enables in the flow (``DTL_GATE_ENABLE_MARGIN``) and the scan enable's
own paths false for hold in the flow. The run was stopped in detailed
routing, since its repair logs showed the next fix.

.. code-block:: text

    dtl_decode  clock tree:  setup WNS -4.0 ps, hold WNS 4.2 ps
                global route: setup WNS +0.1 ps, hold -2.7 ps on u_read.arvalid_register/D
    dtl_lane    clock tree:  setup WNS -24.4 ps on g_pixel[7].u_interpolator.u_clock_gate.u_icg/SE
                global route: 966 endpoints below zero, setup WNS -35.5 ps -> -26.4 ps

The decode partition's ``axi_arready`` paths are gone from its worst
endpoints. In the lane, every worst endpoint of the global route's setup
repair was a scan enable pin, timed at the functional period with the gates'
extra 40 ps:

.. code-block:: text

    1043  g_pixel[7].u_interpolator.u_clock_gate.u_icg/SE
      23  g_pixel[5].u_interpolator.value_q[9]/SE
       8  u_planes.g_set[1].dzdx_q[76]/SE
       ...  (worst endpoint of each repair iteration, counted)

Sign-off holds the scan enable constant in both modes, and it switches only
between shift cycles of 10 ns, so these paths are never timed outside the
flow. The flow now declares the enable's own paths false at setup and hold;
its tree is still held to the slew, capacitance and fanout limits. The next
run is grade-route-3.
