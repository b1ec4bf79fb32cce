top-route-12
============

This run took the top of run top-route-11 from the clock tree again with one
change: after the delay stages, the clock hook found each core_clk port
register's clock gate and put ``BUFx2`` SLVT stages ahead of every gate whose
port registers arrived on average more than half a stage before the ungated
ones. The hook's estimate met the spread at SS and cut it to about 20 ps at
FF::

    Port registers behind u_queue.gen_entry\[0\].u_entry_clock_gate.u_icg: 30, 456.5 and 299.6 ps against 513.1 and 354.1 ungated; 4 stages, then 515.6 and 334.7 ps
    Port registers behind u_queue.gen_entry\[1\].u_entry_clock_gate.u_icg: 30, 458.2 and 303.2 ps against 513.1 and 354.1 ungated; 3 stages, then 505.6 and 331.6 ps
    Port registers behind u_queue.gen_entry\[2\].u_entry_clock_gate.u_icg: 30, 460.2 and 304.1 ps against 513.1 and 354.1 ungated; 3 stages, then 507.7 and 332.4 ps
    Port registers behind u_queue.gen_entry\[3\].u_entry_clock_gate.u_icg: 30, 457.0 and 302.4 ps against 513.1 and 354.1 ungated; 3 stages, then 504.5 and 330.8 ps

The 120 delayed registers moved the mean arrival of the top's registers, from
which every port budget counts, toward the late ungated ones. On the routed
top, the session with the slow corner alone, which reads the committed
constraints as sign-off does, found the ``ts_cmd`` inputs 42 ps short::

    Routed top before repair: setup WNS 15.6 ps (slow), hold WNS 10.3 ps (fast, cfg_clk paths left out), 0 slew and 0 capacitance violations
    Routed top before repair: setup WNS -42.0 ps (slow), hold WNS 0.2 ps (slow), 0 slew and 0 capacitance violations

    u_scoreboard.outstanding[2][0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1288.02 1329.97  -41.95 (VIOLATED)

The budget now counted from ``u_queue.read_pointer[0]`` at 528.3 ps, and the
path from ``ts_cmd_slot[0]`` carries five hold buffers from the repair after
the tree. The run was stopped there and the change taken back; the first
session's +15.6 ps had been read with the reference pins that the routing
step wrote into its constraints. The port registers' spread stays pending
after three attempts (runs top-route-10, -11 and -12).
