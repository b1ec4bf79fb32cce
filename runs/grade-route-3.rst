grade-route-3
=============

Both partitions from synthesis to GDS at 800 ps with the flow of commit
``bda12d9``: the decode partition's read address handshake (``axi_arvalid``
low for a cycle after each handshake), 40 ps more setup on the lane's clock
gate enables in the flow, and the scan enable's own paths false in the flow.
The final report reads the committed constraints at 800 ps, one session a
corner and mode, without the flow's margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane``
     - ``dtl_decode``
   * - setup WNS at SS
     - +37.8 ps
     - +4.3 ps
   * - hold WNS at FF, func / shift
     - +3.7 / +11.7 ps
     - +10.6 / +10.6 ps
   * - clock insertion, mean at SS; skew
     - 220.0 ps; 40.5 ps
     - 197.1 ps; 30.6 ps
   * - port registers from the mean (limit 30 ps)
     - 18.2 ps
     - 15.1 ps
   * - cells, taps and fill aside; buffers
     - 28,608; 6,315
     - 16,483; 4,569
   * - LVT / RVT / SLVT
     - 23.5 / 71.1 / 5.5%
     - 30.3 / 63.1 / 6.5%
   * - utilization (target)
     - 46.2% (46%)
     - 52.9% (52%)
   * - static drop, VDD
     - 0.7%
     - 0.4%
   * - router violations
     - 0
     - 0

Against run grade-route-1, the lane has 910 fewer cells (7,220 buffers
there), since the scan enable's tree is no longer sized for a functional
cycle, and its setup rose from +7.0 to +37.8 ps: the 40 ps kept on the clock
gate enables for the guard ECO also raised the paths that share their logic.
The decode partition meets 800 ps with the new read address handshake
(-14.1 ps before).

The lane's hold at FF is thin: +3.7 ps on a scan link (``u_writer.write_mask[3]``
to ``g_pixel[3].u_interpolator.value_q[20]/SI``) and +4.1 ps on a bank's
``wdata_in``, where the flow repaired to 15 ps before routing. Flat timing
reads hold inside a partition a few ps worse than the partition alone, so
the lane's FF hold is the figure to watch at the top. These partitions go on
into the whole trial of run grade-signoff-1.
