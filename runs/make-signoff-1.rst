make-signoff-1
==============

``make signoff`` ran end to end for the first time, on a fresh clone of commit
``e0a5eda`` with an empty build folder, so that every level was built from
its RTL. It took 105 minutes of wall time on 15 cores (525 minutes of CPU):
both partitions side by side at four threads each, the views, the top, the
hand-off views, a whole sign-off run of every level and the project's checks.

The first attempt, at ``a2a3870``, stopped within two minutes::

    make[2]: *** No rule to make target '.../dtl_decode/base/2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

The target builds the partitions with ``make -j 2``, and the ORFS makefile
below inherited the job server. ORFS lists ``2_1_floorplan.sdc`` as an input
of ``2_floorplan.sdc`` with no rule of its own, since the floorplan step writes
it beside its database. Run one step at a time, as the partition targets had
always been run by hand, the floorplan step comes first; run in parallel,
make looks for the file before that step has run. The ORFS calls now pass
``-j 1``.

Results
-------

.. code-block:: text

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL dtl_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
        fail slew/func/SS: 1 pins over; worst u_lane3/scan_in[0] 0.2915 ns (at most 0.2)
    PASS: dtl_lane SLVT share 6.5% (1852 of 28526 standard cells), limit 32%
    PASS: dtl_decode SLVT share 4.6% (722 of 15808 standard cells), limit 32%
    PASS: dtl_top SLVT share 8.1% (400 of 4914 standard cells), limit 32%
    PASS: dtl_lane utilization 46.0%, target 46% (-0.0 points), band 44.0% to 48.7%
    PASS: dtl_decode utilization 52.3%, target 52% (+0.3 points), band 50.6% to 53.5%
    PASS: dtl_top outline, channels and partition places
    FAIL: slow corner, func mode: setup slack -17.8 ps
    PASS: test-checks
    FAIL: signoff: dtl_top checks

The four-state simulation and the scan shift through every chain of the
three routed levels passed, and each project check was rejected on its bad
case. Every figure equals that of run top-route-5, which was built in the
working folder from the same scripts: the flow repeats exactly at a fixed
thread count. The two misses, the scan net's slew and the flat setup of the
decode partition's AXI4 inputs, are those of that run, and run top-route-6
answers both.
