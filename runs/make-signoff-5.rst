make-signoff-5
==============

``make signoff`` on a fresh clone of commit ``65f5fc3``, empty build folder
and home folder, from 14:48 to 18:02 UTC, 194 minutes on 15 cores. The clone was
brought to ``0b25c89`` 44 minutes in, before any sign-off run had started.
That commit changes only ``runs/signoff.csv``, with the tops' figures from
the trial below. This is release 1.1.

Hold at TT on the routed top
----------------------------

Run make-signoff-4 missed hold at TT by 0.6 ps on one scan path into a
cfg_clk register, in both modes. SS and FF passed on the same path, with
little to spare:

.. code-block:: text

    hold/func/SS  0.003362 ns, scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI
    hold/func/TT -0.000581 ns, scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI
    hold/func/FF  0.000122 ns, scan_in[0] to u_cfg_slave.write_address[5]$_DFFE_PP_/SI

The repair on the routed top timed this path with one corner loaded, but only
at SS and FF. Its extraction read the path 4 to 7 ps better than sign-off's
(+12.4 ps at SS, +6.6 ps at FF), above the stage's 5 ps margin, so both
sessions kept the database. No session timed TT. The stage now runs a third
one-corner session at TT, ahead of the slow and fast ones, since a session
that repairs routes every signal net again and the two others should judge
the final wires (``flow/top.mk``, ``top-route-repair``).

The new stage was first run on the routed top of run make-signoff-4, whose
flow is otherwise that of this commit:

.. code-block:: text

    Routed top before repair: setup WNS 152.3 ps (typ), hold WNS 3.8 ps (typ)
    0 |  0 |  0 | 0 | +0.0% |  3.823 | 0.000 | u_cfg_slave.write_address[5]$_DFFE_PP_/SI
    final | 0 | 1 | 0 | +0.0% | 15.352 | 0.000 | u_queue.cmd_addr[5]$_DFF_P_/SE
    Dropped the wires of 6099 nets
    Routed top after repair: setup WNS 152.6 ps (typ), hold WNS 15.7 ps (typ)
    Routed top before repair: setup WNS 35.5 ps (slow), hold WNS 11.7 ps (slow)
    Routed top: nothing to repair
    Routed top before repair: setup WNS 196.9 ps (fast), hold WNS 7.5 ps (fast)
    Routed top: nothing to repair

One hold buffer on ``scan_in[0]`` took the path out of the worst endpoints.
Sign-off on that top, run by groups, passed every group that was run:
every group of ``dtl_top`` but coverage, mutants, rebuilt and faults (drc on
its 185 sampled windows), and for ``dtl_top_guard`` the groups that give the
record's figures, levels among them. The record of both tops was taken from
these runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-4
     - After the TT session
   * - hold at SS / TT / FF (ps)
     - +3.4 / -0.6 / +0.1
     - +11.7 / +17.2 / +7.5
   * - setup at SS (ps)
     - +51.3
     - +48.7
   * - cell area of the top's own cells (um2)
     - 536.84
     - 536.94
   * - wire length (um)
     - 68,599
     - 68,611
   * - power on the workload, whole design (mW)
     - 178.19
     - 178.19

The guard top's levels check had failed in run make-signoff-4 ("no run of its
own has judged this GDS"), because the guard top's lane view is judged by the
run of ``dtl_lane_guard``, not of ``dtl_lane``. Its ``[[macro]]`` now names
that run's report, and the check passed in the same trial.

Results
-------

Every level gave SIGNOFF PASS in its release run, and the project's checks
passed:

.. code-block:: text

    SIGNOFF PASS dtl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_decode: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_lane_guard: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtl_top_guard: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS: checks
    PASS: checks-guard
    PASS: test-checks
    PASS: signoff

Every figure equals the trial's above and, for the partitions and the guard
lane, run make-signoff-4's. The repair stage's log repeats the trial line for
line (one hold buffer, 6,099 nets routed again, nothing to repair at SS and
FF). The run took 31 minutes longer than run make-signoff-4. The top's second
routing took about 15 of them, and CI and the trial's drc shared the machine
for part of the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Power (mW)
     - Release 1.0 (mW)
     - Goal (mW)
   * - ``dtl_lane``
     - +56.1
     - +10.7 (FF)
     - 38.81
     - 52.45
     - 41.0
   * - ``dtl_lane_guard``
     - +37.7
     - +10.7 (FF)
     - 38.81
     - 52.46
     - 41.0
   * - ``dtl_decode``
     - +22.2
     - +9.2 (FF)
     - 20.61
     - 24.23
     - 21.5
   * - ``dtl_top``
     - +48.7
     - +7.5 (FF)
     - 178.19
     - 236.2
     - 188.0
   * - ``dtl_top_guard``
     - +48.7
     - +7.5 (FF)
     - 178.20
     - 236.25
     - 188.0

Flat timing across the hierarchy (``make checks``) gives setup +37.4 ps at SS
(guard revision +38.3 ps) and hold +11.7 ps at SS and +7.5 ps at FF, with
core_clk at 458.2 ps mean from the port at SS and 56.8 ps of skew:

.. code-block:: text

    FIGURES slow func 37.4 11.7 core_clk 19636 458.2 428.1 484.9 56.8 cfg_clk 45 475.1 473.8 476.1 2.3
    FIGURES fast func 182.9 7.5 core_clk 19636 303.5 276.4 328.7 52.3 cfg_clk 45 287.7 286.3 288.8 2.5

The power summary (``make power-summary``) repeats run make-signoff-4's
breakdown. A lane's macro power is 23.04 mW, of which 12 mW is the
specification's fixed share, and its clock tree 6.91 mW. A bank's read clock
now toggles 0.134 times a cycle and its write clock 1.604 times, against two
edges a cycle in release 1.0.

Not done in release 1.1: the registers that load in every cycle without need
(about 0.6 mW a lane by run power-1's estimate) and Vt recovery (the lane's
leakage is 0.57 mW at TT) were left as they are, since every power goal is
met with margin. Sign-off's drc ran on its sampled windows (185 of the top's
925), as in every release run.

