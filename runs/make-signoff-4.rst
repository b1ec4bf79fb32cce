make-signoff-4
==============

``make signoff`` on a fresh clone of commit ``75e9f5d`` (the SRAM clock
gates, with the record of release 1.0), empty build folder and home folder,
from 08:50 UTC, 163 minutes on 15 cores. It built both revisions from their
RTL, and the partitions' figures equal those of run partitions-route-5.

The partitions' release runs failed only the record, against release 1.0's
figures. The record was refreshed from run partitions-route-5 and from this
run's guard lane (commits ``2a5e4d8`` to ``bd413b2``, records and documents
only), the clone was brought to ``bd413b2``, and the three release runs were
repeated on the same databases while the top was built:

.. code-block:: text

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=38.815 ... setup_slack_ns=0.037748 hold_slack_ns=0.010665 ... eco_cells=22

The tops' release runs failed:

.. code-block:: text

    fail hold/func/TT: -0.000581 ns (at least 0), scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI
    fail power_mw: 178.19, recorded as 236.23 (within 4.72)
    fail cell_area_um2: 536.84, recorded as 525.57 (within 10.5)
    SIGNOFF FAIL dtl_top (not signed off): 28 passed; failed: slack, record
    fail dtl_lane: no run of its own has judged this GDS
    SIGNOFF FAIL dtl_top_guard (not signed off): 27 passed; failed: slack, levels, record

``make checks``, ``make checks-guard`` and ``make test-checks`` passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (mW)
     - This run (mW)
     - Goal (mW)
   * - ``dtl_lane``
     - 52.45
     - 38.81
     - 41.0
   * - ``dtl_lane_guard``
     - 52.46
     - 38.82
     - 41.0
   * - ``dtl_decode``
     - 24.23
     - 20.61
     - 21.5
   * - ``dtl_top``
     - 236.2
     - 178.19
     - 188.0

Every power goal is met. The top misses hold by 0.6 ps at TT on one scan
path into a cfg_clk register, the path that the routed top's one-corner
repair has left near zero before (run top-route-9). The guard top's levels
item was not traced. These stand in ``tb/pending``; the record now holds
this run's top figures, and release 1.1 needs one more ``make signoff``
with the top's hold repaired.
