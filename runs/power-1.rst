power-1
=======

Where the power of release 1.0 goes. Both partitions were built again from a
clean clone of commit ``87c775f`` (the design and flow of release 1.0, commit
``3616e63``), with an empty build folder, by ``make lane-final
decode-final``, and sign-off's power group ran on the routed databases
(``signoff run signoff/NAME.toml --only power``). The workload is the bench's
sustained run, 1,702.9 ns at 889 ps, at the typical corner, with extracted
wires. ``scripts/power_summary.py`` reads the figures, the largest instances
and the SRAM pin activity from each run's report, ``power/instances.tsv`` and
``activity/activity.tcl``; ``scripts/hold_buffers.tcl`` counts the hold
buffers of each routed database. The SRAM figures rest on the fake SRAMs'
typical Liberty and the specification's 3 mW a macro, so they are estimates.

Breakdown
---------

Both partitions give the release figures exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Macro
     - Clock
     - Sequential
     - Combinational
     - Leakage
   * - ``dtl_lane``
     - 52.45
     - 36.73
     - 6.91
     - 5.29
     - 3.52
     - 0.57
   * - ``dtl_decode``
     - 24.23
     - 18.36
     - 2.03
     - 2.58
     - 1.26
     - 0.28

The four banks are the lane's largest instances, 6.18 mW each in Liberty on
top of the 3 mW that the limits add to each, and the next are the clock tree's
leaf buffers at 0.04 mW each. In the decode partition the two staging SRAMs
take 3.17 and 3.19 mW, the leaf buffers again under 0.04 mW. Of a bank's
6.18 mW, ``rclk`` and ``wclk`` take 1.345 pJ an edge each whether the bank
is accessed or not, 3.03 mW a pin at two edges a cycle. A staging SRAM's
``clk`` takes 3.04 mW the same way.

.. code-block:: text

    SRAM enables and clocks: share of cycles high, edges a cycle
      g_bank[0].u_bank.u_ram.rclk          0.499 high,  2.000 toggles a cycle
      g_bank[0].u_bank.u_ram.ren_in        0.067 high,  0.134 toggles a cycle
      g_bank[0].u_bank.u_ram.wclk          0.499 high,  2.000 toggles a cycle
      g_bank[0].u_bank.u_ram.wen_in        0.802 high,  0.001 toggles a cycle
      (banks 1 to 3 alike)
      u_stage.gen_ram[0].u_ram.u_ram.ce_in 0.401 high,  0.448 toggles a cycle
      u_stage.gen_ram[0].u_ram.u_ram.clk   0.499 high,  2.000 toggles a cycle
      u_stage.gen_ram[0].u_ram.u_ram.we_in 0.200 high,  0.401 toggles a cycle
      (staging SRAM 1 alike)

A bank is read in 6.7% of the cycles and written in 80%, and a staging SRAM
is accessed in 40%. Gating each clock pin with its own enable would keep
93% of the read clock's power and 20% of the write clock's in a bank, about
13.6 mW a lane, and 60% of each staging SRAM's clock power, about 3.6 mW in
the decode partition. That is the change of release 1.1 (run
partitions-route-5).

Clock, registers and hold buffers
---------------------------------

Summed over ``power/instances.tsv``, the lane's clock tree buffers take
6.68 mW, mostly the switching of the 4,081 register clock pins, and the
registers themselves 5.29 mW. Registers that load in every cycle without
need are the depth/stencil request registers (141 flops, loaded whether or
not a request is valid), the response data register (128 flops, loaded in
every cycle for reads in 6.7%) and the arbiter's bank inputs (292 flops,
whose banks are written in 80% of the cycles). Gating the first two would
save about 0.6 mW a lane by the shares above.

.. code-block:: text

    dtl_lane                          dtl_decode
    Hold buffers: 4917                Hold buffers: 3010
      flop to other          245        flop to other              9
      flop to scan input    2541        flop to scan input      2057
      logic to macro pin     216        logic to other           425
      logic to other         836        port to other            515
      port to other         1072        port to scan input         4
      port to scan input       7

The hold buffers take 0.45 mW of the lane's power and 0.18 mW of the decode
partition's. Half of them sit on the scan links from one flop's QN to the
next one's SI, which the flow repairs with ``scan_enable`` free, and about a
fifth on the input ports, whose ``-min`` of 0 counts from the registers'
mean arrival and which the flow pads by a further 20 ps at the pins
(``DTL_PORT_HOLD_MARGIN``) on top of its 15 ps margin.

Leakage is 0.57 mW in the lane at the typical corner, 1% of its power, so
trading SLVT and LVT cells for RVT where slack allows can save a few tenths
of a milliwatt at most.

Top and the depth/stencil interface
-----------------------------------

The top was rebuilt on those partitions from the same clone (``make
abstracts top-place top-cts top-route top-final``), and flat timing ran on
all three levels (``make check-flat-timing CHECK_STAGE=6_final``). Its power
group gives the top's own 2.19 mW (clock 1.49, sequential 0.37,
combinational 0.32, leakage 0.01), which with four lanes and the decode
partition at their own runs' power makes 4 x 52.45 + 24.23 + 2.19 =
236.2 mW, the release figure. The power group alone does not add the
partitions, since it reads them from their whole runs.

Flat timing repeats release 1.0 (setup +22.4 ps at SS, hold +9.7 ps at SS
and +6.0 ps at FF) and gives the depth/stencil inputs their own figures:

.. code-block:: text

    slow func   Interface ds_in    setup 150.8 ps hold 98.7 ps
    fast func   Interface ds_in    setup 323.1 ps hold 18.8 ps

The top drives every lane's ``ds_req_*`` pins from its port strip through
one ``BUFx2`` and no hold buffer (142 pins a lane, as traced in the routed
top). Inside the lane, 139 of the 142 inputs carry seven hold buffers and
three carry eight, ``ds_req_quad[0]`` among the seven. Seven buffers take
about 200 ps at SS but about 70 ps at FF, where hold binds: the hold of
+98.7 ps at SS is the slow corner's reading of padding that the fast corner
needs, and at FF the interface keeps +18.8 ps, about the flow's 20 ps pin
margin. The hold buffers of the whole lane take 0.45 mW, so this padding
costs about 0.1 mW a lane.
