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
flops in its free register tree).

Sign-off's size, placement, routing and slack groups passed on this top
(``signoff run --only``, not a whole run): setup +41.0 ps at SS, hold
+0.27 ps at FF on ``axi_arready`` into the decode partition, where the fast
session had read +12.5 ps. An OpenROAD session that loaded the fast corner
as that session does, extracted the wires and then read the committed
constraints read the same path at +18.0 ps before any change, with
``spare_3_sdfh_0/CLK`` (266.5 ps) as the budget's reference register, where
sign-off's was ``u_link.lane_fill_plane_data[37]/CLK`` (248.8 ps). The
difference of 17.7 ps is the whole difference in slack. The session had
chosen its reference register from clock arrivals without wire delay, since
it read the constraints before the wires; sign-off reads them after.

The script was changed to read the constraints after extracting, and a fast
session of it on this top's ``5_route.odb`` then read:

.. code-block:: text

    Routed top before repair: setup WNS 202.6 ps (fast), hold WNS 0.3 ps (fast), 0 slew and 0 capacitance violations

that is, sign-off's +0.27 ps. The release flow's run with that change is
make-signoff-7.
