top-route-16
============

The top alone, from synthesis to GDS and flat timing, on the routed
partitions and views of run make-signoff-6, with the flow of commit
``910c436``. It tried two changes against the flat setup and the top's FF
hold of that run, and neither went into the release flow.

Cause traced in run make-signoff-6
----------------------------------

Flat setup fell from +37.4 ps (release 1.1) to +12.5 ps at SS, on
``ts_cmd_slot[0]`` to ``u_scoreboard.outstanding[2][2]``. The top's 18
spare flops had joined its free register tree as sinks of the tree builder,
and they lie in clusters spread over the whole core. The tree builder's own
report of the free tree:

.. code-block:: text

                           release 1.1   make-signoff-6
    sinks                  112           130
    average sink wire      103.0 um      145.1 um
    path depth             3             4
    repair buffers         none          wire2718, wire2719 at its root

With one repair buffer at its root, every top register hung below one root
of the tree, where the hook had built five lines for five roots before. In
flat timing the top's registers arrived at 407.1 to 441.3 ps at SS against
428.1 to 469.0 ps in release 1.1, about 20 ps earlier against the
partitions' registers, and a ``ts_*`` input budget counts from the mean.

The top's FF hold of +1.0 ps is on ``axi_arready`` into the decode
partition's pin, which the repair session at FF read as +11.3 ps. The
difference, 10.3 ps, lies in the clock paths: the budget's reference
register sits below a queue entry's clock gate, 35 ps later than the decode
partition's clock pin, and the stage's extraction and sign-off's differ on
those two long paths.

Changes tried
-------------

* Spare flops left off the tree until it is built, then each put on the
  nearest leaf of the free tree (``DTL_SPARE_CLOCK_AFTER_TREE``).
* The routed top's hold margin raised from 10 to 15 ps.

Result
------

The free tree came back to 112 sinks and four roots, and flat skew fell from
72.5 to 49.3 ps. But the spare flops lay up to 75.6 um from the nearest of the
tree's 12 free leaves, and those long wires slowed the leaves' own
registers. Flat timing failed:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    slow  func     -93.1    19.5 | core_clk  19798  449.9  424.5  473.8   49.3
    fast  func     116.5    -1.3 | core_clk  19798  297.5  274.5  323.8   49.3

    -1.3 ps hold: u_decode/u_fill.plane_valid_register to u_link.lane_fill_plane_valid,
      captured through clock_leaf_split_buffer_2, which drove 4 spare flops up to 75.6 um away
    -93.1 ps setup: axi_arready to u_decode/u_read.axi_arlen[0], through hold3892 (HB4xp67, 106.6 ps at SS)

The setup miss came from the fast corner's repair session. It read hold at
11.7 ps against the 15 ps margin and inserted 29 hold buffers, with the fast
corner alone loaded, so it could not see the slow corner's setup. The
session did not set the flow's dont-use list either, and took the kit's
HB4xp67 delay cell, which the flow otherwise leaves out.

Decision
--------

The spare flops stay sinks of the tree builder, and the flat setup fall of
run make-signoff-6 stands with the cause above. The repair sessions now set
the flow's dont-use list, and the margin is 12 ps, which covers the measured
10.3 ps. A spare flop's own small leaf beside the nearest leaf buffer would
keep the tree compact without loading a functional leaf. It was not tried.
