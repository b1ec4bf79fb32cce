partitions-route-5
==================

Both partitions with the SRAM clock gates, from the RTL to GDS (``make
lane-final``, ``make decode-final``, four threads each), then a whole
sign-off run of each (``signoff run signoff/NAME.toml -j 3``), the flow's
final reports (``make lane-final-report decode-final-report``) and the hold
buffer census (``scripts/hold_buffers.tcl``).

Cause and fix
-------------

Run power-1 found that the SRAM clock pins take 24.2 mW of a lane and 6.1 mW
of the decode partition at two edges a cycle, while a bank is read in 6.7% of
the cycles and written in 80%, and a staging SRAM is accessed in 40%. Each
SRAM clock pin now has a clock gate of its own behind the wrappers, enabled
by the registered access enable that the pin samples.

The tree hook took three tries to clock the gated SRAMs ahead of the
registers:

.. list-table::
   :header-rows: 1

   * - Try
     - Gate and tap
     - Result
   * - 1
     - ``ICGx2`` RVT, a buffer at the gates three levels above the leaf
     - the gate took 107 ps at SS into the 25 fF pin with 200 ps of slew,
       and the banks' clocks came 72 to 75 ps after the registers' mean;
       stopped after the tree
   * - 2
     - ``ICGx8DC`` SLVT, the gates straight on the net two levels above
       the leaf
     - the gates' 12 fF on a net of 9 fF slowed half the tree, and the
       lane's hold repair stopped at the resizer's cap (RSZ-0060 at 5,109
       buffers); the decode partition routed (20.58 mW)
   * - 3
     - ``ICGx8DC`` SLVT, one buffer an SRAM beside the driver of the
       tapped net, level 3 in the lane and 2 in the decode partition
     - the tree keeps its load; the lane's repair still needs 5,260 hold
       buffers against a cap of 5,109, so ``DTL_HOLD_BUFFER_PERCENT`` is
       40 in the lane as it is 30 in the decode partition
       (RSZ-0060 at the default cap)

Try 3 is the flow of this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dtl_lane`` before
     - after
     - ``dtl_decode`` before
     - after
   * - power (mW)
     - 52.45
     - 38.81
     - 24.23
     - 20.61
   * - macro power (mW)
     - 36.73
     - 23.04
     - 18.36
     - 14.74
   * - clock, sequential, combinational (mW)
     - 6.91, 5.29, 3.52
     - 6.91, 5.28, 3.58
     - 2.03, 2.58, 1.26
     - 2.03, 2.58, 1.26
   * - setup WNS at SS (ps)
     - +19.5
     - +56.1
     - +13.1
     - +22.2
   * - hold WNS (ps)
     - +5.5
     - +10.7
     - +3.6
     - +9.2
   * - insertion delay at SS (ps)
     - 217.3
     - 217.8
     - 198.8
     - 198.1
   * - skew at SS (ps)
     - 37.5
     - 40.9
     - 30.5
     - 29.9
   * - hold buffers
     - 4,917
     - 5,424
     - 3,010
     - 3,150
   * - cells (synthesis)
     - 23,020
     - 22,987
     - 12,084
     - 12,046

The "before" figures are release 1.0 (runs partitions-route-4 and power-1).
The lane's goal is 41.0 mW and the decode partition's 21.5 mW. The read
gates pass 0.134 edges a cycle in place of 2, the write gates 1.6, and the
staging gates 0.80:

.. code-block:: text

    u_stage.gen_ram[0].u_ram.u_ram.ce_in     0.401 high,  0.448 toggles a cycle
    u_stage.gen_ram[0].u_ram.u_ram.clk       0.200 high,  0.802 toggles a cycle

    g_bank[0].u_bank.u_ram/wclk at 212.1 ps, -5.7 ps from the mean, slew 30.4 ps   (SS)
    g_bank[1].u_bank.u_ram/rclk at 202.9 ps, -14.9 ps from the mean, slew 29.2 ps  (SS)
    g_bank[0].u_bank.u_ram/wclk at 138.2 ps, 0.8 ps from the mean, slew 17.2 ps    (FF)
    u_stage.gen_ram[0].u_ram.u_ram/clk at 181.5 ps, -16.6 ps from the mean          (SS)
    u_stage.gen_ram[0].u_ram.u_ram/clk at 105.6 ps, -8.4 ps from the mean           (FF)

Every SRAM clock pin comes at most 0.8 ps after the registers' mean at any
corner, and its slew is at most 31 ps at SS and 22 ps at TT. The two pins of
one bank differ by under 0.5 ps. The lane's hold buffers grew by 507, 232 of
them on scan links and 79 on SRAM inputs, and its combinational power by
0.06 mW.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL dtl_lane (not signed off): 28 passed; failed: record
            fail power_mw: 38.811, recorded as 52.453 (within 1.05)
            fail setup_slack_ns: 0.056067, recorded as 0.019473 (within 0.0178)
    SIGNOFF FAIL dtl_decode (not signed off): 28 passed; failed: record
            fail power_mw: 20.607, recorded as 24.234 (within 0.485)

Every check but the record passed at both levels, the power goals among
them. The record (``runs/signoff.csv``) held release 1.0's figures, and
``scripts/update_record.py`` wrote this run's in their place. The lane's
mutants left three survivors, one of them an SRAM gate's test enable stuck
at 1, which changes no port; the goal of 85% was met.
