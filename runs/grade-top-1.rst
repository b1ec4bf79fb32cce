grade-top-1
===========

A test of the top's new flow code at 800 ps, on the routed partitions of run
grade-route-1 (views written into a folder of its own), with the RTL of
commit ``444df83`` and the flow of commit ``a63147b``: the spare flops off
the clock net until the tree is built, leaves of their own after it, and the
routed-top repair session with both corners reading the committed
constraints after the extracted wires. It ran through global and detailed
routing and stopped in that repair session.

The spare flops came off the clock net before the tree and went on leaves
of their own after it, two of them on ``cfg_clk``:

.. code-block:: text

    Took 12 spare flop clock pins off the clock net
    Spare clock leaf 0 beside clkbuf_2_3__f_cfg_clk: spare_0_sdfh_1, spare_0_sdfh_0
    Spare clock leaf 1 beside clkbuf_3_7_0_core_clk_regs: spare_1_sdfh_0, spare_1_sdfh_1
    Spare clock leaf 2 beside clock_leaf_split_buffer_8: spare_2_sdfh_0, spare_2_sdfh_1, spare_5_sdfh_0, spare_5_sdfh_1
    Spare clock leaf 3 beside clock_leaf_split_buffer_6: spare_3_sdfh_0, spare_3_sdfh_1
    Spare clock leaf 4 beside clock_leaf_split_buffer_7: spare_4_sdfh_0, spare_4_sdfh_1

The top missed setup on the tile scheduler's input all the way, -51.0 ps
after the tree and -48.0 ps after routing:

.. code-block:: text

    ts_cmd_valid (in)                 400.00 after u_queue.gen_entry[0].slot[0]/CLK at 547.6 ps
    input792, _1651_, place2573        55.2
    _1652_ OR3, place2249, _1956_ OR3  98.6
    _1958_ AND3, place2200, _1959_ AO21, place2194   111.6
    _1960_ XNOR2, _1961_ AND2          49.8
    u_scoreboard.outstanding[3][1]/D                 -50.96 slack (VIOLATED)

The first RTL fix had the accept select between each slot's count with and
without it, formed ahead of the accept. Synthesis mapped that back into nine
cells behind ``ts_cmd_valid``, since nothing tells ABC that the input
arrives last. The scoreboard now counts each accept one cycle late from a
register and adds it back where it reads the count (commit ``8393f49``), so
that the port reaches a register through the accept's two gates.

The repair session with both corners then stopped in the resizer on the
setup miss:

.. code-block:: text

    Routed top before repair: setup WNS -48.0 ps (slow), hold WNS 0.2 ps (fast, cfg_clk paths left out)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2249/Y' and net 'net2244' at grid (27645, 72105): found route to 1 pins, expected 2

This is the fault seen in run top-route-10, where the stage then repaired
setup only where sign-off missed it. A setup repair that stops this way no
longer ends the stage: its changes stay, hold is repaired, and sign-off
judges what is left.
