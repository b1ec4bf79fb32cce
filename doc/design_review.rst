Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, and each finding was worked through a concrete
case. The SRAM clock gates of release 1.1 changed the plan's clock section,
which a third reader reviewed with the requirements and the changed plan
only. A fourth reader reviewed the spare cells and the metal-only stepping of
release 1.2 in the same way. The table keeps the failing case, its severity, the fix (or the reason
for none) and the test or run that covers it. Bench runs are named by their
``+test=`` argument in the top-level testbench. A run marked "not yet" has not
been made, and the finding stays open until it has.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A raw tile is 4 header beats plus 256 payload beats, so it overflows a
       256-row staging SRAM, and a 256-beat count wraps an 8-bit counter.
     - high
     - The header is parsed into registers, one set per slot, and only payload
       is staged. Beat counters are 9 bits wide.
     - bench run ``raw_back_to_back``
   * - R2
     - Without flow control, depth/stencil writes to one lane every cycle make
       its loader lose every bank cycle while the decode partition keeps
       sending, so fill data is dropped.
     - high
     - Credit-based fill links with a 16-entry fill buffer in each lane, and an
       assertion in the lane that a push never finds the buffer full.
     - bench run ``ds_saturate``
   * - R3
     - A guard that drops ``ds_req_ready`` in the lost cycle itself cannot free
       the next bank cycle, because two accepted writes are already in flight.
     - high
     - Ready is dropped in the port cycle whose request would use the won bank
       cycle, two cycles earlier. The rule is model-checked in both revisions.
     - arbitration model (``make model``, both revisions); guard revision's
       bench runs ``guard_four``, ``guard_three``, ``guard_reset`` and
       ``guard_saturate`` (writes every cycle, ready low exactly once in
       five, every fill completes)
   * - R4
     - Header and payload read one after the other, one tile per buffer, make
       back-to-back plane-mask tiles take 45.5 cycles at a memory latency of
       20, and residual-8 tiles fall short of the read port's rate.
     - high
     - One 20-beat first read per tile, first reads run ahead for every slot,
       and a 512-row store with a region per slot for first reads and a queue
       for the rest.
     - bench runs ``workload`` (FIGURE plane_tile_cycles at a latency of 32)
       and ``residual_rate``
   * - R5
     - A core reset stopped the divider, so the configuration registers were
       never reset and ``cfg_awready`` stayed high through the reset.
     - high
     - The divider runs at the core rate while the core reset is applied, so
       the configuration logic resets with the core. Every ``cfg_`` ready and
       valid is gated by the configuration reset register.
     - bench runs ``core_reset`` and ``cfg_reset``; four-state simulation
       (``make check-four-state``)
   * - R6
     - Ready outputs with a synchronous reset accepted a transfer at the edge
       where reset took effect, and that transfer was then lost.
     - high
     - Each ready and valid output is its register ANDed with the inverse of
       the reset register that also resets the logic behind it.
     - bench run ``core_reset`` (reset asserted in a handshake cycle on each
       interface)
   * - R7
     - The clock plan let top registers arrive 300 ps before lane registers,
       and port registers spread by 80 ps.
     - high
     - One arrival target for every register leaf, about 450 ps within 40 ps,
       and port registers within 30 ps of their mean.
     - flat timing across the hierarchy (``make check-flat-timing``, run
       make-signoff-5 of release 1.1): setup and hold met at SS and FF
       (+37.4 ps and +7.5 ps), every register at 458.2 ps mean from the port
       at SS, skew 56.8 ps; the top's own sign-off clocks check in the same
       run: port registers within 15.5 ps of their mean, against 44.45 ps
   * - R8
     - At 5 or 7 pixels a lane the throughput limit has no spare cycle and
       pixel pairs split.
     - medium
     - ``LANE_PIXELS`` takes 4 or 8. Six is not supported either, because a
       group of six pixels splits a quad.
     - bench run ``workload`` at the chosen value of 8, and every bench test
       at 4 and 8 with ``make bench-lane-pixels``, which CI runs
   * - R9
     - Cores sized at synthesis end 7 to 13 points over their utilization
       after scan, repair and hold buffers.
     - medium
     - Cores are sized from the placed trial with that growth in.
     - first placement of each partition, and the routed trial that resized
       the lane (runs partitions-route-1 and -2): 46.0% and 52.3% routed
   * - R10
     - A 700 ps stage budget ignored skew and clock derates.
     - medium
     - Stage budgets of 600, 460, 440 and 520 ps.
     - routed sign-off of each level at SS with the tree, 5% derates and
       30 ps of uncertainty (run make-signoff-5 of release 1.1: lane
       +56.1 ps, decode +22.2 ps, top +48.7 ps), and flat timing across the
       hierarchy with every level's extracted wires (same run: +37.4 ps at
       SS, +38.3 ps in the guard revision)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 20-beat first read of a 320-byte record at offset 3840 of a page
       crosses a 4 KB boundary.
     - high
     - A first read that would cross a boundary is split into two bursts.
     - bench run ``boundary`` (the memory model fails any crossing burst)
   * - S2
     - A slot reloaded while a command waits for another slot kept its
       resident bit until the load started, so the scheduler could use the
       old depth as the new tile's.
     - high
     - The resident bit clears when the command is accepted. The scheduler may
       push a command only after every access to the old tile has finished.
     - bench run ``slots``; slot model (``make model``)
   * - S3
     - A core reset during an AXI4-Lite write loses the response, and
       ``cfg_clk`` can restart on the other phase.
     - medium
     - The AXI4-Lite master must be reset with ``core_rst_n`` and realign to
       ``cfg_phase``. The phase after reset is fixed relative to the release.
     - bench run ``core_reset`` (odd and even reset lengths)
   * - S4
     - An asynchronously asserted reset reaches synchronous-reset flops in
       mid-cycle.
     - high
     - Assertion and release are both synchronized on ``core_clk``, and a
       register after the synchronizer resets the logic and gates the ports.
       The configuration reset is synchronized on ``core_clk``, so it works
       while ``cfg_clk`` runs at the core rate.
     - bench runs ``core_reset`` and ``cfg_reset``; four-state simulation
       (``make check-four-state``); sign-off's crossings check, which
       passed in the release run of every level of both revisions (run
       make-signoff-5 of release 1.1)
   * - S5
     - With consecutive rows in one SRAM, draining one residual-16 tile while
       the next arrives needs 256 accesses through one port.
     - high
     - Rows alternate between the two SRAMs. A write that meets a read waits
       one cycle in a one-entry buffer, and no read goes to the SRAM of a
       buffered write.
     - bench runs ``residual_rate`` and ``stream_rate``
   * - S6
     - The staging SRAMs were turned by 90 degrees, which a FinFET process
       cannot build.
     - high
     - Only R0, R180, MX and MY. The staging SRAMs sit at the decode
       partition's west and east ends, pins facing the centre.
     - floorplan check in CI, seen to fail on an SRAM turned R90

Third review: SRAM clock gates
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gate's enable at SS: a register (R2) in the lane and a register
       through two gates in the decode partition, against a gate clock pin
       that leads the registers. No failure, but the plan gave neither the
       lead nor the slack.
     - none
     - The plan's SRAM clock table gives the measured lead and the worst
       enable slack at SS.
     - sign-off's slack check in the func mode at SS, which times every
       gate's enable as a clock-gating check (run partitions-route-5)
   * - G2
     - A read in the first cycle after a core reset ends. The R2 enables
       are 0 through the reset, which lasts at least four cycles, so every
       gate's latch holds 0 at release, and the first read's enable is
       latched in the low phase before its bank edge. No failure.
     - none
     - None.
     - bench runs ``core_reset`` and ``ds_saturate`` on the RTL and on the
       synthesized and final netlists (sign-off's bench and gatesim checks)
   * - G3
     - Shift mode holds ``scan_enable`` at 1, and OpenSTA passes no edge
       through a gate whose test enable is held at 1, so the SRAM pins and
       every register behind a gate could go untimed in that mode without
       an error.
     - high
     - Sign-off times the registers and SRAM pins behind such gates in its
       own modes, and its constrained check fails on any unclocked
       endpoint. The flow leaves ``scan_enable`` free, so its repair sees
       the edges through the gates too.
     - sign-off's constrained and slack checks in the shift mode at every
       level (run partitions-route-5, and run make-signoff-5 of release 1.1)
   * - G4
     - Neither sign-off mode times the gates' test enable pins, because
       both hold ``scan_enable`` constant, so the change from shift to
       capture is timed only in the flow.
     - low
     - The flow times hold on the enable's paths to every test enable pin and
       declares them false at setup. Flat timing's shift mode leaves
       ``scan_enable`` free and times those paths at setup and hold at the
       10 ns shift clock, with the enable's 2 ns scan budget.
     - flat timing's shift mode at SS and FF in every ``make signoff``; no
       sign-off mode times them, which stays a limit of the sign-off modes
   * - G5
     - A depth/stencil read and a loader write in one bank and cycle now
       take their edges from two gates, so the read-before-write order at
       one address would rest on the skew between ``rclk`` and ``wclk``.
     - medium
     - At one address the order is free ("Perpignan-DTL interface",
       where requests meet), since the loader writes only a slot that is
       loading, whose reads return undefined data. The two gates of a bank
       share one clock buffer, so ``rclk`` and ``wclk`` differ by under a
       picosecond, and reads and writes at other addresses do not
       interact.
     - bench runs ``workload`` and ``ds_saturate`` on RTL and netlists; the
       flow's SRAM clock report, which gives each pin's arrival (run
       partitions-route-5)
   * - G6
     - The guard revision's loader win. The guard drops ``ds_req_ready``,
       and the base arbitration gives the free bank cycle to the held
       write, whose enable then opens the write gate. No failure.
     - none
     - None.
     - the guard revision's bench runs ``guard_four``, ``guard_three``,
       ``guard_reset`` and ``guard_saturate`` on the patched RTL and on the
       ECO netlist (run lane-guard-2)
   * - G7
     - The gate adds its delay to the SRAM clock. With a small gate
       (``ICGx2`` RVT, 109 ps at SS into the 25 fF pin) the lane's SRAM
       pins came 72 to 75 ps after the registers' mean at SS, and the
       hold repair ran out of buffers.
     - medium
     - The SRAM gates are ``ICGx8DC`` SLVT (28 ps at SS, 25 ps of slew at
       TT), in a wrapper of their own. In the lane, each SRAM's buffer
       takes the net three levels above the nearest leaf and stands beside
       that net's driver, so that the gates get the early edge and the
       tree keeps its load.
     - the flow's SRAM clock report after the tree and after routing, at
       SS, TT and FF (run partitions-route-5)
   * - G8
     - The SRAMs are unclocked between taking the gates off the clock net
       and hanging them on the tree, and a repair in between would miss
       their paths.
     - low
     - ``cts_post.tcl`` hangs the gates first, before any repair of the
       tree step.
     - the tree step's log, which lists each SRAM hung before the repair
       (run partitions-route-5)
   * - G9
     - The SRAM buffers add load to a net of the built tree, which could
       move the registers' insertion, skew and port registers.
     - low
     - The buffers stand beside the driver of the net that they tap, so
       the net gains only the input of one buffer an SRAM. Sign-off's
       clocks check judges the registers and their port registers.
     - sign-off's clocks check on the routed partitions (run
       partitions-route-5)
   * - G10
     - A gate enable tied to 1 changes no data or port, so such a mutant
       survives every functional test.
     - medium
     - The power goal on the sustained workload is the test of the gates:
       a read gate held open costs about 2.8 mW, and the lane's goal
       leaves less margin than that. A write gate held open costs about
       0.6 mW, which the goal does not catch. That weakness stays, since
       the bench is frozen for the power work.
     - sign-off's power goal (run partitions-route-5); no functional test
   * - G11
     - A weak gate far from its SRAM would give the SRAM pin a slow edge.
     - low
     - The gate's size (G7), and the placer puts each gate between its
       enable register and its SRAM pin. The flow's final report gives the
       slew at each SRAM clock pin.
     - the flow's final report at TT (run partitions-route-5) and sign-off's
       clocks and electrical checks
   * - G12
     - Synthesis merges the two banks' equal read enable registers, and
       might merge their gates as well, so that one gate drives two SRAMs.
     - low
     - The gates stay one a pin in the netlist (eight in a lane, two in the
       decode partition), and ``cts_pre.tcl`` hangs a gate shared by two
       SRAMs once, with both SRAMs behind it.
     - the tree step's log, eight gate clock pins in the lane and two in
       the decode partition (run partitions-route-5)

Fourth review: spare cells and the metal-only stepping
------------------------------------------------------

A fourth reader, with the requirements and the plan's sections on spare
cells and on the routed top's repair only, worked through the guard's loss
flops taken from spares, a spare flop's tied input in four-state simulation
and scan shift, equivalence with spares in the base revision, a cluster in
a congested region of the lane and the top's hold repair after the layout
change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The patch is synthesized with SDF cells on the don't-use list, so its
       two loss flops are DFFHQNx1, and no spare of that function exists.
     - high
     - None needed. The ECO makes each new register the SDFH twin of its
       flop before the mapping, as the scan swap does, so the loss flops
       map onto spare SDFHx1 flops. The plan now says so.
     - the ECO's log and ``6_eco_cells.txt``, two SDFHx1 spares taken
       (run lane-guard-3, run make-signoff-6)
   * - S2
     - A spare flop hangs on an ungated core_clk leaf. A new register
       behind a clock gate, or on cfg_clk at the top, has no spare, and a
       spare leaf can arrive late against the flops that feed it, with no
       hold repair in a metal-only change.
     - medium
     - New flops of a fix stay on ungated core_clk with their enable in the
       D logic, as the guard's do, and the ECO stops when a spare's clock
       root differs from its register's. The top has no cfg_clk spare
       flop, which is listed as a limit of the plan. Hold is judged by
       sign-off at every corner.
     - the ECO's clock root check and sign-off's hold of
       ``dtl_lane_guard`` at every corner (run make-signoff-6)
   * - S3
     - The chains gain spare links, so a scan test that takes chain lengths
       or inversions from the netlist before the spares would fail.
     - low
     - None needed. The scan shift check walks the chains in each routed
       database, spares included.
     - ``make checks`` and ``make checks-guard``, scan shift of every level
       (run make-signoff-6)
   * - S4
     - Equivalence holds ``scan_enable`` low and cannot see a spare that is
       broken: a cut tie, a flop off the tree or off its chain, a missing
       master. Such a fault would show only at the next stepping.
     - medium
     - ``scripts/check_spares.tcl`` checks every level's routed database:
       the cluster's masters and counts, ties of at most 12 loads, open
       outputs, dont_touch gates and ties, spare flops on a tree leaf, on
       ``scan_enable`` and on a chain.
     - ``make check-spares`` in ``make checks`` and ``make checks-guard``,
       its failing case in ``make test-checks`` (run make-signoff-6)
   * - S5
     - A cluster in the lane's middle column lands beside the depth/stencil
       port registers and in the arbiter's crossbar, where the ECO can move
       no cell, so the router could fail on pin access.
     - medium
     - The grid keeps its rule. The ECO's routing must end with no
       violation and sign-off's routing and drc judge the guard lane. A
       rule that moves a cluster out of dense bins is not made.
     - the ECO's detailed route with no violation, sign-off's routing and
       drc of ``dtl_lane_guard`` (run make-signoff-6)
   * - S6
     - The routed top's 10 ps hold margin covers the largest measured
       difference (9.0 ps) by 1 ps, from four readings on two paths.
     - medium
     - Traced in run top-route-17: the sessions read the constraints
       before the extracted wires, so a port budget's reference register,
       the one nearest the mean clock arrival, was chosen on arrivals
       without wire delay (17.7 ps after sign-off's at FF). They now read
       the constraints after the wires, as sign-off does, use only the
       flow's cells, and repair to a 5 ps margin for the wires that a
       repair routes again.
     - the fast session's reading against sign-off's on one top (run
       top-route-17: +0.3 against +0.27 ps), and sign-off's hold of
       ``dtl_top`` at every corner (run make-signoff-7)
   * - S7
     - If the guard top were built by the top's flow, its repairs would add
       and move cells, and the stepping would not be metal-only at the top.
     - high
     - None needed. The guard top is the routed base top with the guard
       lane's GDS and views in the four places, and no flow stage runs on
       it.
     - ``make handoff`` and sign-off of ``dtl_top_guard`` on the base top's
       database (run make-signoff-6)
   * - S8
     - A fix whose cones synthesis maps to kinds outside the mix (AO22,
       NAND3, XNOR2) stops the ECO.
     - high
     - The ECO counts the patch's needs against the free spares by function
       and stops on every shortage before it edits anything. Such a fix is
       then written in the spare kinds by hand. Mapping the patch with a
       library of the spare kinds alone is not done.
     - the ECO's log, needs against free spares (run lane-guard-3)
   * - S9
     - The guard's cells come from more than one cluster, and the wires
       between them cost setup with no repair possible.
     - medium
     - The spares are taken nearest to each cell's target, the registers
       first, and sign-off judges slack and the electrical rules.
     - sign-off's slack and electrical checks of ``dtl_lane_guard`` (run
       make-signoff-6)
   * - S10
     - The router may rewire far more than the changed nets, clock trunks
       among them, so more masks would change than the patch needs.
     - medium
     - ``scripts/eco_layers.py`` compares every net's wiring in the base and
       guard DEF and lists the nets and layers that changed.
     - ``6_eco_layers.txt`` of the guard lane (run make-signoff-6)
   * - S11
     - Kinds with one per cluster have their second copy a grid pitch
       away, the mix lacks MUX2, AO22, NAND3, XNOR2 and TIEHI, and the
       counts gave no top row.
     - low
     - The plan's count table now has the top's row. The mix stays, and a
       fix that needs other kinds is written in these by hand.
     - ``3_spares.rpt`` of every level (run make-signoff-6)
   * - S12
     - The spares add cells, sinks and area to a base whose netlist is
       frozen, which could push a level over its utilization band.
     - low
     - The RTL stays frozen and the spares are layout cells. Release 1.2
       is the base that the guard's frozen section starts from, and every
       level is signed off again with utilization checked.
     - ``make check-utilization`` and every release run (run
       make-signoff-6)

Fifth review: the 1,250 MHz grade
---------------------------------

A fifth reader, with the requirements, the specification, the interface and
the physical plan only, worked through the plan for closing the one layout at
800 ps: register slices on the valid/ready ports under back-pressure and
around a reset of each domain, the four-cycle depth read with bank conflicts
and the guard's ready drop, the divider and the AXI4-Lite phase at
1,600 ps, hold at FF after upsizing and with the top's changed tree, the
1,125 MHz power goals on the re-closed layout, the guard ECO's spare cells
at 800 ps, and the budgets, drop shares and view shifts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ECO was to take every signal ahead of the hold buffers. Each
       ``ds_req_*`` input carries about seven (about 70 ps at FF), so the
       guard's ready logic, a few spare gates from the pin, would then miss
       hold at FF on ``u_ds_port.ready_q``, and a metal-only ECO cannot add
       delay beyond a few free spare buffers.
     - high
     - The ECO tries each buffered copy of a signal on the placement's wire
       estimate and takes the nearest among those that keep 20 ps of setup
       and 10 ps of hold at FF through the new pin, add no slew violation
       and leave the design's worst setup no lower. Taking the copy with
       the most setup slack, the first rule, often loaded the driver's own
       net (run grade-signoff-1: 349 ps of slew on the reset register's
       net, -56.8 ps on its paths).
     - the ECO's log (one line a tap, with its setup and hold), and
       ``dtl_lane_guard`` and ``dtl_lane_guard_1250`` hold at FF, flat timing
       of the guard revision at FF
   * - G2
     - The guard ECO loads the arbitration's registers, which cost the
       interpolator clock gates' enables 35.5 ps at 800 ps (run
       grade-timing-1: -16.4 ps in the base, -51.9 ps in the guard
       revision). Closed at 0 ps in the base lane, the guard revision would
       miss by that much, and the ECO cannot size.
     - high
     - The base lane's flow keeps 40 ps more setup on every clock gate
       enable (``DTL_GATE_ENABLE_MARGIN``, an uncertainty on the gates'
       clock pins that only the flow reads). The ECO and sign-off time the
       gates without it.
     - setup of ``dtl_lane_guard_1250`` at SS
   * - G3
     - ``axi_arready`` loads 38 registers that arrive 41 ps before the
       budget's reference register at SS. Faster cells on that path shorten
       it at FF too, where its hold is thin.
     - medium
     - Closure at 800 ps repairs setup and then hold on the same path at
       both corners; where the two cannot both be met, the capture registers'
       clock is the next fix. The plan names the path's figures at each
       corner from the routed decode partition.
     - setup at SS and hold at FF of ``dtl_decode_1250`` and ``dtl_top_1250``
       on ``axi_arready``, and the clocks check of port registers
   * - G4
     - The plan gave the top 9.5 mW of power headroom at 889 ps, but that is
       the partitions' headroom; the top's own logic has 2.5 mW under the
       188.0 mW goal, of which release 1.2 used 2.25 mW.
     - medium
     - The plan states the top's own share and checks it from each run's
       figures.
     - sign-off's power goals of ``dtl_top`` and ``dtl_top_1250``
   * - G5
     - The two new ``cfg_clk`` spare flops at the top cannot be taken by the
       ECO script, whose clock check accepts only buffers from the flop's
       root, and the plan still said that the top had none.
     - low
     - The plan says that an ECO of the top's register block must accept
       the divider's gate in that check, which the lane's script does not.
     - the plan's spare cell section
   * - G6
     - The lane's bank table gave origins from before the core lost
       14 rows, so ``g_bank[0]`` would reach 143.3 um in a core that ends
       at 139.6 um.
     - low
     - The table gives the banks' lower-left corners as placed
       (105.984 and 72.384 um).
     - the placed lane's macros, read from its database

The reader found no fault in the link budgets at 800 ps (every partition pin
is tighter than at 889 ps, so the 800 ps sign-off covers the 889 ps one), in
the four-cycle read and the guard's single ready drop in five cycles, which
no register slice may change, in ``cfg_clk`` at 1,600 ps (the ``cfg_``
inputs keep 770 ps and ``cfg_phase`` 370 ps), in the tile scheduler change
(only ``ts_cmd_valid`` and one gate stay after the 400 ps budget), in the
view shift, or in the drop shares. It asked whether the new entry select and
``ts_cmd_ready`` agree in the first cycle after reset, which the plan did not
say: both are ``room`` and the inverted reset, and the write pointer resets
to 0, so such a command is written to entry 0. The bench's reset tests with
a command in that cycle cover it. No register slice was added: the ``ds_`` port cannot take
one without breaking the four-cycle read, and the other ports close within
their cycle.

Findings on release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The routed top held 1,061 hold buffers, 596 on the decode
       partition's ``fill_data`` and ``fill_plane_data`` buses, where flat
       timing read +39.6 ps of hold at FF (run make-signoff-8 timed at
       800 ps, run grade-timing-1). The views' earliest-arrival shift was
       measured with the derates on, so it counted the 10% between the early
       and the late derate, which the top then applied again: -24.9 ps on
       ``fill_data[5]`` at FF, -9.6 ps without derates.
     - medium
     - The shifts are measured without derates.
     - the top's hold buffer count and flat hold at FF, before and after:
       run make-signoff-9 has 434 on the two fill buses against 596, but
       1,072 in all against 1,061, with 386 behind the top's own flops;
       run make-signoff-10, with the scan enable's paths padded again, has
       1,316, five of them on ``ts_cmd_slot[1]``, where the 1,250 MHz top
       misses setup by 6.7 ps; the cause is open
   * - F2
     - The top's 14 spare flops joined its free register tree and spread it
       over the core: flat setup fell from +37.4 to +17.2 ps (runs
       top-route-16 and make-signoff-8).
     - medium
     - The spare flops come off the clock net before the tree and get
       leaves of their own after it, beside the leaf buffer of their
       nearest register.
     - flat setup at SS and flat hold at FF, and the spare check of the top
   * - F3
     - The spare mix lacked AO22, NAND3, XNOR2 and a tie-high cell, and the
       top had no ``cfg_clk`` spare flop for its register block.
     - low
     - Every cluster holds one of each of the four, and the two top spare
       flops nearest the register block are on ``cfg_clk``.
     - the spare check (``make checks``), which compares every cluster with
       the mix
   * - F4
     - The routed top's repair session with both corners read the routing
       step's SDC, whose port budgets count from reference pins chosen
       there, while the one-corner sessions and sign-off read the
       committed SDC after the extracted wires (run top-route-17).
     - low
     - Every session reads the committed constraints after the extracted
       wires.
     - the routed-top repair logs of run make-signoff-9
   * - F5
     - ``make signoff`` took 4 h 1 min, and the grade adds five release
       runs.
     - low
     - The base partitions' runs start with the top's layout and the guard
       lane's after its ECO, without holding the top's layout back, and the
       four top runs go on beside the project's checks.
     - the release run's duration: 4 h 24 min for ten release runs in run
       make-signoff-10, against 4 h 1 min for five in run make-signoff-8

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The covers of S4, R7 and R10 named runs and open items of the first
       full pass (the crossing check not run yet, run top-route-9 and its
       open clocks item, +1.0 ps of flat setup), which no longer held.
     - low
     - Each cover names the runs of the current release.
     - this table
   * - H2
     - The lane pads each ``ds_req_*`` input with seven hold buffers, about
       200 ps at SS, and flat timing reads +98.7 ps of hold on that
       interface at SS, so the padding looked stacked at two levels.
     - low
     - None. The top adds no hold buffer on those pins (one port buffer
       each), and at FF, where hold binds, the seven buffers are about
       70 ps and flat timing keeps +18.8 ps, about the flow's 20 ps pin
       margin. The padding costs about 0.1 mW a lane. The plan's hold
       margins give the arithmetic.
     - release 1.0 rebuilt with flat timing at SS and FF, and the pin
       chains traced in the routed lane and top (run power-1)

Findings of the design team
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Plane parameters sent over the 32-bit word link take 12 words a tile,
       which the lane cannot take while the previous tile still fills. At 8
       pixels a lane, a plane-mask tile then takes about 45 cycles.
     - high
     - A separate plane bus, four 80-bit transfers a tile, and two plane sets
       in each lane.
     - bench run ``workload``
   * - D2
     - The plane bus is common to all lanes, so a lane cannot tell its
       quadrant origin from the data.
     - medium
     - Each lane takes its number on ``lane_id``, tied at the top.
     - every bench run that checks pixels
   * - D3
     - ``write_timing_model`` gives a partition output one clock-to-output
       arc, from its latest path. Where the earliest path is shorter, the
       top times hold with the latest: the decode partition's
       ``fill_plane_valid`` reads 192 ps in its fast view, its own register
       reaches the pin in 126 ps, and flat timing found hold misses of
       -9.9 and -2.0 ps at FF on the two fill outputs into the top's link
       registers, which the top's repair and sign-off had passed (run
       make-signoff-7).
     - high
     - The fast and typical views carry each output's earliest arrival,
       shifted from the latest by what the partition's own session measures
       at that port (up to 84 ps in the decode partition and 152 ps in the
       lane at FF). The slow view keeps the latest, since it decides setup,
       so hold at SS on partition outputs rests on flat timing at SS.
     - flat timing at SS and FF across the hierarchy in ``make checks``
       and ``make checks-guard`` (run make-signoff-8: hold +10.1 ps at SS
       and +8.4 ps at FF in both revisions), and sign-off's hold of
       ``dtl_top`` at every corner (same run: +10.1, +10.6 and +6.4 ps)
