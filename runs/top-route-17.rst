top-route-17
============

The top alone, from synthesis to GDS and flat timing, on the routed
partitions and views of run make-signoff-6, with the release flow of commit
``5cbd733``: the top's spare flops as sinks of the tree builder (as in run
make-signoff-6), the routed-top repair sessions on the flow's cells only, and
a hold margin of 12 ps. Up to the routed-top repair, the top is that of run
make-signoff-6.

The repair sessions:

.. code-block:: text

    both corners  setup WNS 27.5 ps (slow), hold WNS 3.4 ps (fast, cfg_clk paths left out): nothing to repair
    typical       hold WNS 5.8 ps -> 14.6 ps, 5 hold buffers
    slow          hold WNS 11.9 ps -> 14.5 ps, 2 hold buffers, setup WNS 32.3 -> 32.8 ps
    fast          setup WNS 199.1 ps, hold WNS 12.5 ps: nothing to repair

Flat timing passed:

.. code-block:: text

    corner mode    setup    hold | clock     sinks   mean    min    max   skew
    slow  func       7.7    14.5 | core_clk  19798  453.8  406.9  479.7   72.8
    fast  func     174.0    10.0 | core_clk  19798  296.8  256.8  326.9   70.1

    Worst setup slack 7.7 ps, from ts_cmd_slot[0] to u_scoreboard.outstanding[2][2]$_SDFF_PP0_/D

The ``ts_*`` inputs stay the flat setup's worst paths, 4.8 ps below run
make-signoff-6, for the cause traced in run top-route-16 (the top's spare
flops in its free register tree). Sign-off was not run on this top; the
release flow's run is make-signoff-7.
