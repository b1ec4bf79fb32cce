grade-route-1
=============

Both partitions from synthesis to GDS at 800 ps (``DTL_GRADE = 1250``), with
the flow of commit ``66bff51``: the spare mix with AO22, NAND3, XNOR2 and a
tie-high cell, and the RTL of release 1.2 in both partitions. The final
report reads the committed constraints at 800 ps, one session a corner and
mode, as sign-off does (``make LEVEL-final-report``).

.. code-block:: text

    dtl_lane, slow corner, func mode
      setup WNS                                  7.0 ps  (at least 0)
      port registers from the mean              16.8 ps  (at most 30)
      LVT, RVT, SLVT share                      23.0 %, 71.5 %, 5.4 %
      utilization                               46.9 %  (target 46 %, met by a core of 11110 um2)
      static drop, VDD                           0.6 %   (at most 1.0)
    dtl_lane, fast corner, func mode
      hold WNS                                   9.5 ps  (at least 0)

    dtl_decode, slow corner, func mode
      setup WNS                                -14.1 ps  (at least 0)  MISS
      setup TNS                                -75.1 ps
      port registers from the mean              14.2 ps  (at most 30)
      LVT, RVT, SLVT share                      30.2 %, 65.7 %, 4.1 %
      utilization                               52.9 %  (target 52 %, met by a core of 9772 um2)
    dtl_decode, fast corner, func mode
      hold WNS                                  11.0 ps  (at least 0)

The lane closes at 800 ps with the flow's own repair, at the same
utilization and SLVT share as release 1.2 (46.8% and 5.2%).

The decode partition misses on five endpoints, all behind ``axi_arready``:

.. code-block:: text

    axi_arready (in)                      540.00 input external delay
    input7/Y (BUFx6f_ASAP7_75t_SL)         15.97
    _15486_/Y (OR3x1_ASAP7_75t_SL)         19.22   the address load enable
    _15487_/Y (NAND2x1_ASAP7_75t_SL)       17.09
    _15645_/Y (OR3x1_ASAP7_75t_SL)         37.76   the issue pointer's carry
    _15646_/Y (OR2x2_ASAP7_75t_SL)         26.07
    _19951_/Y (XOR2x2_ASAP7_75t_SL)        32.68
    _19952_/Y (AND2x2_ASAP7_75t_SL)        18.20   synchronous reset
    u_read.tracker_issue_pointer[3]/D                -14.07 slack (VIOLATED)

The handshake enabled the next address and the issue pointer's increment,
so the input passed the enable, the pointer's carry and its reset before its
register. No sizing removes that depth after a fixed budget of 540 ps. The fix
is in the RTL (commit ``444df83``): ``axi_arvalid`` falls for a cycle after
each handshake, and the next address is loaded in that cycle from registers,
so ``axi_arready`` reaches only the valid's register. The bench passed with
it at every figure (plane tiles in 32 cycles at eight pixels, depth reads in
four cycles).

The clock tree step of the decode partition also showed a hold repair that
stuck: 2,068 hold misses at the start, and after 2,400 iterations one left,
``spare_11_sdfh_1/SE`` at -15.0 ps, which the repair could not pad without
breaking its setup at 800 ps. The scan enable is constant in every sign-off
mode, and the flow leaves it free only so that it repairs the shift paths,
so the flow now declares the enable's own paths false for hold (flow only;
sign-off's constraints hold the enable by case analysis).

The run also measured the guard's cost on the lane's clock gate enables
(run grade-timing-1: 35.5 ps), which led to ``DTL_GATE_ENABLE_MARGIN``: the
base lane's flow keeps 40 ps more setup on those enables, and the ECO and
sign-off do not read it. The next run is grade-route-2.
