make-signoff-2
==============

``make signoff`` on a fresh clone of commit ``7aaeabc`` (the flow of run
top-route-14), with an empty build folder, at the first use of release runs
inside the target. It was stopped after 84 minutes, in the top's detailed
routing, once two faults were known that would fail it.

What it showed
--------------

Both partitions were rebuilt from their RTL in 42 minutes (four threads
each, side by side), and their release runs (``signoff run --release``, three
threads each, beside the top's layout) passed, with every figure within the
record of run partitions-route-4::

    PASS  drc          3 of 3 items passed, 840 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The guard lane's ECO ran, and its release run failed on every group that
needs the guard revision's bench::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco/guard/tb/dtl_bench_log.sv
    SIGNOFF FAIL dtl_lane_guard (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

The patched bench is written by ``make guard-sources``, which the target
reached before only through the hand-off, and the new order starts the
partitions' runs before the hand-off. The target now makes
``guard-sources`` with the ECO.

The second fault was found in the working build while this run went on:
``make checks-guard`` on the top of run top-route-14 failed flat setup by
13.7 ps, which run top-route-15 answers. The run was stopped rather than
taken to its end on a flow that was already replaced.
