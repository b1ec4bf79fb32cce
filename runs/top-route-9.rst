top-route-9
===========

This run rebuilt the top from the clock tree with the changes that run
top-route-8 called for: the far copy's repeater one level up, leaves of 12
registers, and the repair stage holding setup to the flow's 40 ps margin and
copying its input when it repairs nothing. The routed top kept the margin::

    Routed top before repair: setup WNS 41.2 ps (slow), hold WNS 8.3 ps (fast), 0 slew and 0 capacitance violations
    Routed top: nothing to repair

Flat timing
-----------

Flat timing met setup and hold at both corners for the first time, and the
clock limits::

    slow  func      1.0     3.0 | core_clk  19636  452.0  402.6  486.3   83.7 | cfg_clk      45  457.6  455.8  458.7    2.9
    fast  func    170.0     6.0 | core_clk  19636  296.6  254.5  339.3   84.8 | cfg_clk      45  276.3  274.3  277.4    3.1
    PASS: flat timing across the hierarchy in 95 s

.. list-table::
   :header-rows: 1

   * - Interface class
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``ds_`` inputs
     - +137.9
     - +98.3
     - +317.6
     - +16.1
   * - ``ds_`` outputs
     - +185.0
     - +90.1
     - +311.1
     - +45.7
   * - ``axi_`` inputs
     - +15.2
     - +40.9
     - +170.0
     - +14.9
   * - ``axi_`` outputs
     - +71.3
     - +115.1
     - +219.7
     - +50.0
   * - fill links
     - +275.1
     - +48.2
     - +528.1
     - +11.2
   * - done links
     - +343.1
     - +99.7
     - +580.5
     - +34.5
   * - command link
     - +385.1
     - +198.2
     - +591.3
     - +88.6
   * - ``ts_`` ports
     - +16.9
     - +104.2
     - +233.3
     - +32.0
   * - ``cfg_`` ports
     - +251.5
     - +40.4
     - +339.0
     - +12.4
   * - scan ports
     - +1.0
     - +12.4
     - +206.7
     - +12.3

The worst setup is lane 3's scan input in the func mode (+1.0 ps), and the
worst hold is a scan link from a core_clk register to a cfg_clk register at
SS (+3.0 ps).

Sign-off
--------

The whole sign-off run passed ``routing`` and ``lvs`` again (the repair stage
no longer writes its extracted database), ``electrical`` and 21 other groups,
and failed
three by a few ps or a few tenths of a percent::

    FAIL  slack        26 of 30 items passed, 20 s
        fail hold/func/SS: -0.001437 ns (at least 0), scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI; 1 of 2291 endpoints miss, by 0.001437 ns in all
        fail hold/func/TT: -0.002418 ns (at least 0), scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI; 1 of 2291 endpoints miss, by 0.002418 ns in all
    FAIL  clocks       14 of 16 items passed, 65 s
        fail port_skew/func/TT/core_clk: 0.04539 ns (at most 0.04445), u_scoreboard.ts_done_error$_DFF_P_/CLK at 0.3826, mean 0.3372; 5 of 151 port registers over
        fail port_skew/func/FF/core_clk: 0.047428 ns (at most 0.04445), u_scoreboard.ts_done_error$_DFF_P_/CLK at 0.332, mean 0.2846; 7 of 151 port registers over
    FAIL  ir           1 of 2 items passed, 388 s
        fail drop/VDD: 1.0934 % (at most 1), 7.65 mV at clock_core_feed_buffer_5 (158.76, 94.23)

* The hold miss is a cfg_clk path from the scan input port. Those paths are
  repaired only after the tree, in one session a corner at SS and FF with the
  general 15 ps margin, and no later repair sees them. This one lost 16 ps
  from the tree to sign-off and misses at SS and TT.
* ``u_scoreboard.ts_done_error`` sits on a leaf of 24 registers spread over
  51 um (``clknet_3_1_0_core_clk_regs``), whose buffer stands at one corner.
  The leaf split keeps a leaf whole while its loads lie within 40 um of the
  first one along x.
* The drop peaks in one channel row at y = 94.23 um, where the core group's
  feed buffer, one of the new split repeaters, two delay stages and a row of
  hold buffers stand within 4 um. Run top-route-5 read 0.82% on the same grid.

Changes for run top-route-10: the cfg_clk hold sessions repair to 25 ps
(``DTL_HOLD_APART_MARGIN``), and the leaf split starts a new cluster 30 um
from the first load (``DTL_CLOCK_LEAF_REACH``). The drop was not addressed
before that run.
