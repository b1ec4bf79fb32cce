top-route-11
============

This run rebuilt the top from synthesis with a fix for each of the three
misses of run top-route-9, each at its cause:

* **Hold on a cfg_clk path.** The path from ``scan_in[0]`` to
  ``u_cfg_slave.write_address[5]`` read +37.4 ps at SS in the cfg_clk hold
  session after the tree and -1.4 ps at sign-off. Timed again on the routed
  database, the 39 ps came from three places: the top registers' mean arrival,
  from which the port budget counts, 26 ps earlier once the clock was routed
  (427.6 against 401.6 ps), the three hold buffers 23 ps faster than the
  placement estimate (125.5 against 102.3 ps), and the cfg_clk register 10 ps
  earlier. A global-route estimate was no better (-59.9 ps). A larger hold
  margin after the tree would not have reached the path, which the SS session
  already saw 22 ps above its 15 ps margin. The repair stage on the routed top
  (``flow/scripts/top_route_repair.tcl``) therefore runs twice more, with the
  slow and then the fast corner alone, on the extracted wires and the
  committed constraints, and repairs hold on every path, cfg_clk's among them,
  to 5 ps (``DTL_ROUTED_HOLD_MARGIN``).
* **Port register spread.** The leaf of 24 registers over 51 um was the
  builder's; the split by reach keeps a leaf whole within 40 um. The hook now
  also splits every last-level leaf of more than ``CTS_CLUSTER_SIZE``
  registers over more than 15 um (``DTL_CLOCK_LEAF_SPAN``, half perimeter)
  into equal runs, and touches no net that drives a buffer or a gate, which
  run top-route-10 did.
* **Static drop.** The drop of 7.7 mV at the clock feed buffer in the channel
  was 4.3 mV up to the M5 strap (the channel's rows reach M6 only at its north
  edge, 4.3 um up a 0.12 um strap) and 3 mV along the rails to the strap
  4.7 um away. The top's M5 straps stand every 5.4 um in place of 10.8 um.

Tested first on the database of run top-route-9, the slow-corner repair found
the path at -7.3 ps on its own extraction (sign-off: -1.4 ps), inserted two
hold buffers, routed every net again and read +10.9 ps::

    Routed top before repair: setup WNS 41.9 ps (slow), hold WNS -7.3 ps (slow), 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Routed top after repair: setup WNS 42.3 ps (slow), hold WNS 10.9 ps (slow), 0 slew and 0 capacitance violations

The run
-------

The leaf split cut four leaves::

    Split clock leaf clknet_3_2_0_core_clk_regs, 16 registers over 40.4 um, into 2 runs
    Split clock leaf clknet_3_1_0_core_clk_regs, 24 registers over 36.6 um, into 2 runs
    Split clock leaf clock_leaf_split_7, 17 registers over 19.2 um, into 2 runs
    Split clock leaf clknet_3_4_0_core_clk_regs, 16 registers over 35.5 um, into 2 runs

The three repair sessions on the routed top::

    Routed top before repair: setup WNS 19.9 ps (slow), hold WNS 9.3 ps (fast, cfg_clk paths left out), 0 slew and 0 capacitance violations
    Routed top: nothing to repair
    Routed top before repair: setup WNS 19.8 ps (slow), hold WNS 1.1 ps (slow), 0 slew and 0 capacitance violations
    Repair on the routed top: 1 new or moved cells, 2 nets changed
    Routed top after repair: setup WNS 19.8 ps (slow), hold WNS 8.1 ps (slow), 0 slew and 0 capacitance violations
    Routed top before repair: setup WNS 180.7 ps (fast), hold WNS 8.7 ps (fast), 0 slew and 0 capacitance violations
    Routed top: nothing to repair

Sign-off
--------

The whole sign-off run of the routed top passed every timing item and the
drop, and failed two rows of the pending list that no longer missed::

    FAIL  slack        30 of 31 items passed, 14 s
        fail pending/hold/*: nothing fails under the pending row dtl_top:slack:hold/*: remove the row
    OPEN  clocks       13 of 16 items passed, 40 s
        fail port_skew/func/SS/core_clk: 0.052935 ns (at most 0.04445), u_scoreboard.outstanding[0][1]$_SDFF_PP0_/CLK at 0.4918, mean 0.4388; 28 of 151 port registers over
        fail port_skew/func/TT/core_clk: 0.052864 ns (at most 0.04445), u_scoreboard.outstanding[0][1]$_SDFF_PP0_/CLK at 0.3928, mean 0.3399; 28 of 151 port registers over
        fail port_skew/func/FF/core_clk: 0.053849 ns (at most 0.04445), u_scoreboard.outstanding[0][1]$_SDFF_PP0_/CLK at 0.3411, mean 0.2873; 28 of 151 port registers over
    FAIL  ir           2 of 3 items passed, 335 s
        fail pending/drop/VDD: nothing fails under the pending row dtl_top:ir:drop/VDD: remove the row
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  lvs          7 of 7 items passed, 434 s

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-9
     - top-route-11
   * - setup at SS (ps)
     - +34.9
     - +22.9
   * - hold at SS / TT / FF (ps)
     - -1.4 / -2.4 / +1.9
     - +8.1 / +21.3 / +8.7
   * - port registers from their mean, worst corner (ps)
     - 47.4 (FF)
     - 53.8 (FF)
   * - static drop on VDD
     - 1.09%
     - 0.82%
   * - wire length (um)
     - 71,332
     - 69,706

The split leaves now arrive with the rest of their branch, which showed what
the long leaf had hidden. The 151 port registers are the command queue's four
entries of 30 registers, each behind its clock gate, and 28 ungated registers
of the scoreboard and the queue's control. Timed at TT on sign-off's
extraction, the gated ones arrive at 369 to 373 ps and the ungated ones at
390 to 424 ps, so the ungated ones stand 43 ps above the mean without the
derates and 53 ps with them. The tree builder balanced the two kinds of leaf
over the whole register tree, not over the port registers.

Flat timing across the hierarchy (``make check-flat-timing`` on this run's
database) met hold and missed setup in the func mode at SS by 9.0 ps, on the
scan input of lane 3, which runs from the west edge across the die through
five buffers (run top-route-9: +1.0 ps)::

    slow  func     -9.0     8.1 | core_clk  19636  457.9  400.1  493.3   93.2 | cfg_clk      45  454.4  453.0  455.5    2.4
    fast  func    159.5     6.0 | core_clk  19636  300.1  252.8  346.1   93.3 | cfg_clk      45  274.5  273.1  275.6    2.4
    Interface ts       setup 4.3 ps hold 97.3 ps
    Interface scan     setup -9.0 ps hold 95.5 ps

Run top-route-12 tried delay stages ahead of the queue's entry gates for the
port registers' spread.
