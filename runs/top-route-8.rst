top-route-8
===========

This run rebuilt the top from the clock tree with the clock nets on every
layer again and a repeater for each far copy of the leaf split
(``top_cts_post.tcl``), which feeds the copies that run top-route-7 had hung
140 um away on one input net. The routed top had no slew miss, and the repair
stage kept it::

    Routed top before repair: setup WNS 25.1 ps (slow), hold WNS 9.9 ps (fast), 0 slew and 0 capacitance violations
    Routed top: nothing to repair

Sign-off
--------

The top's whole sign-off run passed 25 groups, ``electrical`` and ``slack``
among them (the scan net of run top-route-5 and the hold of run top-route-7
are closed), and failed three::

    FAIL  clocks       11 of 16 items passed, 63 s
        fail port_skew/func/SS/core_clk: 0.061525 ns (at most 0.04445), u_link.lane_fill_plane_valid$_DFF_P_/CLK at 0.4981, mean 0.4365; 1 of 151 port registers over
        fail slew/func/TT: 67.237 ps (at most 60), u_scoreboard.tiles[15]$_SDFF_PP0_/CLK; 15 of 523 pins over
    FAIL  routing      5 of 14 items passed, 403 s
        fail rules/Corner_Spacing/M3: 192 in .../routing/violations.txt: _0003_ and _1011_ at 2.799 19.035 um, ...
    FAIL  lvs          6 of 7 items passed, 544 s
        fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 76.257 um, on M2 at 204.636 96.615 um, on M2 at 204.636 96.777 um
    PASS  ir           2 of 2 items passed

The routing check found 7,949 markers (corner spacing and minimum area on M2
to M4) all over the top, where the detailed router had finished with 0 and
run top-route-5 had passed. The repair stage is the difference: it extracts
the wires and then, with nothing to repair, wrote its session's database as
``5_route.odb``. Written as DEF, that database's nets differ from the
stage's input in 116,157 lines, because extraction reorders each net's wire
into a tree from a pin. The stage
now copies its input when it repairs nothing, and writes a database only
after routing again. The missing M2 shapes of ``lvs`` lie next to the split
buffers and are taken to have the same cause, which run top-route-9 checks.

The port skew comes from the far copy as well. Its repeater adds one level,
so the link register ``u_link.lane_fill_plane_valid`` arrives 61.5 ps after
the port registers' mean. The clock slew at TT is on a leaf of 24 registers
over about 50 um (``clknet_3_1_0_core_clk_regs``), which the tree builder
makes with clusters of 16.

Flat timing
-----------

::

    slow  func    -19.1     7.7 | core_clk  19636  448.2  409.1  498.9   89.8 | cfg_clk      45  458.5  456.8  459.5    2.7
    fast  func    170.9     6.0 | core_clk  19636  294.8  256.9  342.8   85.9 | cfg_clk      45  276.7  274.8  277.7    2.9
    Worst setup slack -19.1 ps, from scan_in[10] to u_lane3/u_fill_buffer.word_data_q[0]$_DFF_P_/SI

Hold met at both corners. Setup missed on the scan input of lane 3 in the
func mode, the west-edge port farthest from its lane (about 330 um, with the
repeaters of the 100 um limit), where the stage session read +25.1 ps on the
views. The other classes met (``axi_`` inputs +19.2 ps, ``ts_`` +22.3 ps at
SS; ``ds_`` inputs hold +10.7 ps and fill links +7.1 ps at FF).

Changes for run top-route-9
---------------------------

* The far copy's repeater takes its input one level up, so the copy keeps the
  depth of its siblings.
* The tree builder clusters 12 registers a leaf (``CTS_CLUSTER_SIZE``).
* The repair stage holds setup to the flow's 40 ps margin, which flat timing's
  share on the port paths needs, and copies its input when it repairs nothing.
