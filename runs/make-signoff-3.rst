make-signoff-3
==============

``make signoff`` on a fresh clone of commit ``3616e63`` (the flow of run
top-route-15), with an empty build folder and an empty home folder, from
20:17 UTC, on 15 cores: both partitions side by side at four threads each,
the views, the guard ECO and its patched sources, the partitions' release
runs (``signoff run --release``, three threads each) beside the top's
layout (four threads), the hand-off views of both revisions, then the tops'
release runs (five threads each) beside the project's checks.

Timeline: the partitions' GDS at 20:50 (decode) and 21:01 (lane), their
release runs ended by 21:56, the top's GDS at 22:08, the hand-off at about
22:18.

Partitions
----------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 820 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 693 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 882 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.019494 hold_slack_ns=0.005489 ... eco_cells=20
    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lies within the record (``runs/signoff.csv``) of runs
partitions-route-4 and lane-guard-1.

Project checks
--------------

``make checks`` and ``make checks-guard`` passed on the fresh databases, and
flat timing gave the figures of run top-route-15 to the tenth of a
picosecond::

    slow  func     22.4     9.7 | core_clk  19636  461.2  429.3  493.2   63.9 | cfg_clk      45  472.2  470.7  472.9    2.2
    fast  func    172.1     6.0 | core_clk  19636  305.8  278.4  343.7   65.3 | cfg_clk      45  286.3  284.6  287.1    2.4
    PASS: checks
    slow  func     23.7     9.7 | core_clk  19644  461.2  429.3  493.3   64.0 | cfg_clk      45  472.2  470.7  472.9    2.2
    fast  func    172.4     6.0 | core_clk  19644  305.8  278.4  343.7   65.4 | cfg_clk      45  286.3  284.6  287.1    2.4
    PASS: checks-guard
    PASS: dtl_top SLVT share 10.5% (464 of 4423 standard cells), limit 32%

Tops
----

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2398 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... wire_length_um=68299 power_mw=236.23 period_ns=0.889 setup_slack_ns=0.046888 hold_slack_ns=0.009502 ...
    SIGNOFF PASS dtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dtl_top_guard: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: test-checks
    PASS: signoff

    real	158m3.462s
    user	969m35.908s

The target ended at 22:55 UTC after 158 minutes of wall time (970 minutes
of CPU). Every level of both revisions passed its release run, built from
its RTL on a fresh clone, and every figure equals the working build's runs
of the same flow (partitions-route-4, lane-guard-1, top-route-15). This run
is release 1.0.
