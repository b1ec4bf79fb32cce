Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, and each finding was worked through a concrete
case. The table keeps the failing case, its severity, the fix (or the reason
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
       top-route-9): setup and hold met at SS and FF, every register at
       452.0 ps mean from the port at SS, skew 83.7 ps; the top's own
       sign-off clocks check is open (port registers 1 to 3 ps over at TT
       and FF, signoff/pending)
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
       30 ps of uncertainty (runs partitions-route-4: lane +19.5 ps, decode
       +13.1 ps), and flat timing across the hierarchy with every level's
       extracted wires (run top-route-9: +1.0 ps at SS)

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
       (``make check-four-state``); the crossing check of sign-off, not run
       yet
   * - S5
     - With consecutive rows in one SRAM, draining one residual-16 tile while
       the next arrives needs 256 accesses through one port.
     - high
     - Rows alternate between the two SRAMs, with a two-entry write buffer for
       collisions.
     - bench run ``residual_rate``
   * - S6
     - The staging SRAMs were turned by 90 degrees, which a FinFET process
       cannot build.
     - high
     - Only R0, R180, MX and MY. The staging SRAMs sit at the decode
       partition's west and east ends, pins facing the centre.
     - floorplan check in CI, seen to fail on an SRAM turned R90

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
