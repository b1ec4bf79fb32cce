lane-guard-1
============

The guard ECO (``make lane-guard``, ``eco/guard_eco.tcl``) ran on the routed
base lane of run partitions-route-4 with the guard revision's RTL patch, and
the guard lane passed its whole sign-off run
(``signoff/dtl_lane_guard.toml``)::

    ECO cells: 20 added, 0 removed, 0 resized, 0 moved (20 added or moved, bound 150)
    SIGNOFF PASS dtl_lane_guard: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What the ECO did
----------------

Synthesis of the patched lane with the base lane's settings gave a new
netlist. No tool computes the patch, and ABC remaps the whole netlist after
any RTL change, so the script finds the changed registers by random
simulation of both netlists::

    Changed: u_ds_port.ready_q/D, in 25 of 16384 patterns
    New registers: u_ds_port.lost_bank_q, u_ds_port.lost_last_q

It copied the fan-in cones of those registers into the routed database, 18
gates and the two new flops as ``SDFHx1_ASAP7_75t_L``, each gate placed in
free sites next to the cells that it drives and each input taken from the
nearest buffered copy of its signal. The flops hang on the existing clock
leaf ``clknet_leaf_21_core_clk_regs`` and are stitched into the scan chain
right after ``ready_q``. The old input net of ``ready_q`` is still read
elsewhere, so no gate was swept. Only the 77 nets that the edits touched were
routed again, and detailed routing left no violation. No timing repair was
needed.

Three traps of the tool were met and are handled in the script:

* Detailed routing on the reloaded base lane, with no change at all, left 148
  spacing markers on the clock nets with non-default rules, which 64
  iterations did not clear. The script takes those rules off the nets that
  keep their wires and puts them back after routing.
* ``extract_parasitics`` drops the router's patch wires from the database that
  it runs in, and a first sign-off run then failed its routing check
  (``Min_Area/M2: 6969`` and more). Extraction runs in a session of its own.
* A pin without an access point (DRT-1231) on a net that the ECO did not touch
  stopped detailed routing once. The script drops that net's wires and routes
  again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base lane (partitions-route-4)
     - guard lane
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells
     - 28,842
     - 28,862
   * - registers
     - 4,081
     - 4,083
   * - setup slack at SS (ps)
     - +19.5
     - +19.5
   * - hold slack (ps)
     - +5.5
     - +5.5
   * - cell area (um2)
     - 3,860.6
     - 3,862.9
   * - router and drc violations
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved
     - 
     - 20, 0, 0, 0 (``eco_cells`` 20, at most 150)
   * - nets routed again
     - 
     - 77

``equiv`` proves the routed guard lane against the patched RTL's netlist,
``[frozen]`` holds pins, outline, clock tree and placement to the base lane
with the two new flops listed under ``except``, and the project's scan shift
check passes through both chains of the guard lane.

With the guard lane under the routed top of run top-route-9, the project's
checks of the guard revision (``make checks-guard``) passed: flat timing at
+0.9 ps of setup and +3.0 ps of hold at SS and +6.0 ps of hold at FF, the
four-state runs, scan shift, SLVT share (6.4%) and utilization (46.2%)::

    slow  func      0.9     3.0 | core_clk  19644  452.1  402.6  486.4   83.7 | cfg_clk      45  457.6  455.8  458.7    2.9
    fast  func    170.3     6.0 | core_clk  19644  296.6  254.5  339.4   84.9 | cfg_clk      45  276.3  274.3  277.4    3.1
    PASS: checks-guard

A sign-off run of the guard top's timing groups (``signoff/dtl_top_guard.toml``,
the routed top with the guard lane's views) gave the base top's figures:
setup +34.9 ps, ``electrical`` passes, and the same hold miss on one cfg_clk
path and the same port register spread as in run top-route-9::

    FAIL  slack        26 of 30 items passed, 23 s
    FAIL  clocks       14 of 16 items passed, 51 s
    figures: period_ns=0.889 setup_slack_ns=0.034889 hold_slack_ns=-0.002418 timed_endpoints=5806

Not checked in this run: the guard top's whole sign-off run, with ir, drc and
lvs on the guard-merged GDS that ``make handoff`` writes.
The script's timing repair round has not run in its final form, because no
run needed it.
