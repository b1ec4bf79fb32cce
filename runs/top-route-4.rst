top-route-4
===========

The top's clock tree, routing and GDS were built again with the clock hook's
leaf splitting (run top-route-3). Seven clock nets were split, among them the
channel's::

    Split clock leaf clknet_3_7_0_core_clk_regs, 13 loads, into 3 clusters
    Clock tree at the slow corner: 478 registers, mean 447.7 ps, 422.2 to 474.8 ps, skew 52.6 ps
    After repair on global routing: setup WNS 2.2 ps (slow), hold WNS 15.0 ps (fast, cfg_clk paths left out)

Detailed routing ended with 0 violations. In the whole sign-off run
(``build/signoff/dtl_top``, with ``--record``) every group but two passed::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.8393 % (at most 1), 26.9 mV at u_lane2 (227.616, 170.775)

Setup is +33.4 ps at SS and hold +11.4, +2.4 and +3.6 ps at SS, TT and FF.
The drop is that of run top-route-3, since the grid did not change. The drc
group took 20 minutes and failed on one rule::

    FAIL  drc          3 of 4 items passed, 1231 s
        fail rule/M6.W.2: 1001 of 'Max. vertical width of M6 : 640nm' at (46.09, 70.44) in dtl_top, ... and 998 more; stock blocks have none
        note: the deck ran on 185 of the die's 925 windows; --seed draws others
    SIGNOFF FAIL dtl_top (not signed off): 27 passed; failed: ir, drc

The markers lie on the via stacks that join the grid's M5 straps, and the
partitions' M5 pins, to the 1.6 um M8 straps. pdngen sizes the M6 pad of
each stack to the crossing, 1.6 um tall. Both misses ask for a new top grid
with M6 and M7 layers of its own, which was not tried in this run. The run
wrote the top's figures to ``runs/signoff.csv``.

Flat timing of the routed levels (``make check-flat-timing``)::

    corner mode    setup    hold | clock     sinks   mean    min    max   skew | clock     sinks   mean    min    max   skew
    slow  func    -13.1    11.4 | core_clk  19636  452.4  404.3  476.9   72.6 | cfg_clk      45  450.8  449.4  452.2    2.8
    fast  func    151.3    -1.8 | core_clk  19636  296.0  260.7  330.4   69.6 | cfg_clk      45  272.8  271.2  274.2    3.1

Insertion and skew meet their limits for both clocks (review finding R7).
The setup miss runs from ``axi_arready`` to ``u_decode/u_read.axi_araddr[13]``.
Its input budget counts from ``u_lane3/u_planes.g_set[0].slot_q[1]``, which
the flat session picks as the register nearest the mean and whose late
arrival is 490 ps, while the top's own sign-off counts from one of its own
registers. The hold miss runs from the decode partition's
``u_fill.plane_valid_register`` to the top's ``u_link.lane_fill_plane_valid``,
1.8 ps short at FF, where the top's sign-off on the partition's view passes.
Both are open, with the top's drop and drc, in ``signoff/pending``.

``make handoff`` then wrote the GDS, LEF, Liberty for each corner (one
session a corner), netlist, SPEF and constraints of every level into
``build/handoff``.
