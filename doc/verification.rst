Perpignan-DTL verification
==========================

The design is verified by one self-checking testbench of ``dtl_top``, written
from the specification against its own reference model, and by two Murphi
models of the protocols that the specification settles. The sign-off command
runs the bench on the RTL and on the netlists, measures line and branch
coverage, and injects mutants. The partitions are tested where they stand, by
the same bench, so each level's configuration names the top's bench with the
partition's instance.

Testbench
---------

The bench (``tb/dtl_tb.sv``, top ``dtl_tb``) drives every port of the top from
models of its neighbours:

.. list-table::
   :header-rows: 1

   * - Model
     - Role
   * - ``dtl_tile_record``
     - builds tile records: header, planes and payload of every format,
       with random, clamping and exact-edge planes
   * - ``dtl_ref_model``
     - computes each pixel's depth exactly as "Depth of a pixel" gives it,
       and the expected contents of every bank
   * - ``dtl_axi_memory``
     - AXI4 read slave with a set latency, random gaps, error injection and
       checks of alignment and of the 4 KB rule
   * - ``dtl_tile_scheduler``
     - pushes commands, checks ``ts_done`` order, slot and error, and
       ``ts_slot_resident`` in every cycle
   * - ``dtl_ds_unit``
     - one per lane; reads every loaded tile back and checks each response,
       writes quads, and measures the read latency
   * - ``dtl_cfg_master``
     - AXI4-Lite master that acts only on ``cfg_clk`` edges, found from
       ``cfg_phase``

Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
tests are selected with ``+test=NAME``, or several in one run with
``+test=NAME,NAME``, since sign-off allows twelve runs (``stream_rate`` rides
in the run of ``residual_rate``):

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 48 back-to-back plane-mask tiles at a memory latency of 32 cycles with no
       depth/stencil traffic; prints ``FIGURE plane_tile_cycles``,
       ``lane_pixels`` and ``ds_read_latency``, then reads back all four slots
   * - ``formats``
     - every format and plane count, codes that select missing planes, depths
       that clamp at 0 and at 32'hFFFFFFFF, and TILES read throughout
   * - ``raw_back_to_back``
     - 44 raw tiles back to back, every pixel, the completion interval within
       2% of 260 cycles, and from tile 24 on no beat held by ``axi_rready``,
       260 cycles a record at the read port and a mean completion period
       within half a cycle of 260
   * - ``ds_saturate``
     - a depth/stencil write to lane 0 every cycle while residual and raw
       tiles load into other slots; no fill word is lost
   * - ``residual_rate``
     - 40 residual 8-bit tiles back to back: at least 0.9 payload beats a
       cycle, and from tile 12 on no beat held by ``axi_rready``, 68 cycles a
       record at the read port and a mean completion period within half a
       cycle of 68
   * - ``stream_rate``
     - on the memory of the throughput figures, 40 residual 8-bit, 40 residual
       16-bit and 30 raw tiles back to back, each format held as in
       ``residual_rate`` from its 12th tile on (68, 132 and 260 cycles)
   * - ``boundary``
     - records at every 16-byte offset of the last 320 bytes of a 4 KB page,
       and raw records whose rest crosses a page
   * - ``errors``
     - error responses on header and payload beats, wrong ``axi_rlast``,
       malformed headers, ERROR's write-1-to-clear against a new error
   * - ``core_reset``
     - core resets of odd and even length in the cycle of a handshake on each
       interface, the quiet points of each interface, and an access in the
       first cycle that each ready rises
   * - ``cfg_reset``
     - configuration resets in mid-traffic at both ``cfg_clk`` phases, with
       tiles in flight completing unharmed
   * - ``registers``
     - every register, strobes, SLVERR and DECERR, and a read and a write at
       one edge
   * - ``slots``
     - commands for loading and resident slots, two commands for one slot,
       a full queue, and completions against acceptances in nearby cycles
   * - ``ds_port``
     - read latency, read after write, every mask on every quad of every slot,
       and reads on all four lanes every cycle

All twelve runs take about 1.6 s of simulation together at RTL.

Review findings covered
~~~~~~~~~~~~~~~~~~~~~~~~

The runs that cover each finding of the design review are named in
"Design review". The lane also holds an assertion that a push never finds its
fill buffer full, which is where a dropped fill word would show.

Protocol models
---------------

You run both models with ``make model``. ``make model-failures`` reruns three
variants that must fail, and it passes only when each reports its expected
violation.

Slot lifecycle
~~~~~~~~~~~~~~

The model covers the tile scheduler, the command queue, dispatch, the lanes'
in-order tiles and done reports, completion with ``ts_done`` and the resident
bit, and depth/stencil accesses. It runs with two slots, two lanes, a
two-entry queue and two commands per slot. Error completions (header and
payload) are chosen at dispatch. It checks ownership, data, completion order
and, as a liveness property, that every pushed command completes. It leaves
out the core reset, CTRL.ENABLE, the AXI4 and fill-link timing, and more than
one access in flight per lane. It found that a slot turned resident while a
second command for it waited, and the specification now keeps such a slot
not resident.

Lane bank arbitration
~~~~~~~~~~~~~~~~~~~~~

One step is one cycle of one lane. The model has ``ds_req_ready``, the port
register, the bank-cycle register, the read return registers, the loader's
pending write, a two-word fill buffer with credits, both link register stages,
a source that sends while credits last and one core reset at any step. It
arbitrates on the port register (R1), as the RTL does. Bank A stands for banks
0 and 1 and bank B for banks 2 and 3, which is exact because a depth/stencil
write always uses one of these pairs. It checks fill word order, buffer
overflow, credits, depth/stencil write and read timing, that the loader and a
depth/stencil write never share a bank in one bank cycle, and that the loader
and the port can always make progress. In the guard revision it also checks
the loss bound of four, the exact cycle of every low ``ds_req_ready`` and at
most one low cycle in five. The other lanes, pixel data and read-port contents
are left out.

The guard's ready rule that the model proves, in the names of the guard
revision's ``dtl_lane_ds_port``, is:

.. code-block:: text

   ready_next = not reset and not (lost_last_q and lost_bank_q and hold and request_conflict)

   hold             = the pending loader write loses the bank cycle that R1's write takes
   lost_bank_q      = hold one cycle earlier: the loss of the bank cycle now in R2
   lost_last_q      = lost_bank_q one cycle earlier
   request_conflict = the port accepts a write now that uses a bank of the pending write

The arbiter decides ``hold`` one cycle before the bank cycle, so two
registered loss bits are needed. A held write keeps its banks, so the third
and fourth losses are already fixed by ``hold`` and by the request being
accepted. The rule must use acceptance and not ``ds_req_valid`` alone. The
variant without the older loss bit (``bank_arbiter_guard_short``) must fail,
and ``make model-failures`` checks that it reports a low ready in the wrong
cycle.

Guard revision
--------------

The guard revision's bench is the same bench with ``GUARD`` set in the
reference model (``eco/guard/bench.patch``, applied to a copy by ``make
guard-sources``). With the switch off, the bench behaves exactly as the base
bench. Sign-off allows twelve runs, so the new tests ride in the runs of the
base tests that they extend (``+test=ds_port,guard_four,guard_three,arbiter_guard_short``,
``+test=core_reset,guard_reset``, ``+test=ds_saturate,guard_saturate,arbiter_base_write``).

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``guard_four``
     - four accepted writes, then ready low in exactly the cycle that the
       specification gives, whatever comes next; twelve writes drop it at the
       4th, 9th and 14th cycle
   * - ``guard_three``
     - three writes alone, after a gap or after a read, never drop ready
   * - ``guard_reset``
     - a core reset 5 to 9 cycles after a drop clears the loss history, and
       writes from the first ready cycle after it are taken without a drop
   * - ``guard_saturate``
     - reads every cycle drop nothing, writes every cycle during residual and
       raw tiles let every fill complete, and during plane-mask tiles ready is
       low once in every five cycles
   * - ``arbiter_base_write``, ``arbiter_guard_short``
     - the two counterexamples of the arbitration model

On the patched RTL every run passes, and the mutants of the guard lane are
caught as at the base lane (28 of 30 drawn, 19 of 20 control, in the mutant runs of this revision). Each new
test fails on the base RTL, except ``arbiter_guard_short``, which passes
there by design and fails on the mutants that drop ready early. In residual
and raw tiles the bench holds the port to the rules that the port alone
shows (each low cycle after four accepted writes, never two in five), since
the specification fixes the loader's banks only for plane-mask tiles.

Mutants and coverage
--------------------

Mutants are drawn by the sign-off command at each level, and CI runs them
with line and branch coverage on every landing. You repeat the draw of one
level with ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``.
In the mutant runs of this revision the bench caught these, and every run of
the bench passed at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn mutants caught
     - Control mutants caught
     - Set aside
   * - ``dtl_lane``
     - 28 of 30
     - 19 of 20
     - 1
   * - ``dtl_lane_guard``
     - 28 of 30
     - 19 of 20
     - 1
   * - ``dtl_decode``
     - 27 of 30
     - 20 of 20
     - 0
   * - ``dtl_top``
     - 29 of 30
     - 19 of 20
     - 0

The mutant set aside at both lanes holds the test enable of an interpolator
clock gate at 0, which shows only while ``scan_enable`` is high. Coverage
also passes at every level in this revision, with at least 97.9% of lines and
98.3% of branches reached against the bar of 90%.

The survivors below change nothing that the specification defines at the
ports. For each of them, every top output was compared cycle by cycle with
and without the mutant, over all twelve runs at three bench seeds (five at
the top). No output differed, except ``ds_rsp_rdata`` in cycles without
``ds_rsp_valid`` for ``read_enable_q[2]``.

The bench cannot watch an SRAM's clock pin or any other internal net.
Sign-off's design check fails a bench that reaches inside the design, by a
hierarchical name or by a ``bind``. An assertion in the RTL does not help either, since
the mutated modules are simulated as Yosys writes them, without assertions.
The survivors therefore stay:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Why no port shows it
   * - lane and guard lane, reset value of ``write_enable_q[3]`` in the
       arbiter inverted
     - Bank 3 is written only in reset and in the cycle after it, with the
       write mask already cleared, and tile memory is undefined after a reset.
   * - lane and guard lane, ``read_enable_q[2]`` stuck at 1
     - Bank 2 is read in every cycle. A real read samples the same address at
       the same edge, so only ``ds_rsp_rdata`` changes, in cycles without
       ``ds_rsp_valid``, where the specification leaves it open.
   * - lane and guard lane, test enable of bank 3's read clock gate stuck
       at 1
     - The gate then passes every edge to ``rclk``, and the bank acts only
       when ``ren_in`` is high, so only power changes, by about 2.8 mW. That
       would take the lane from 38.81 mW over its goal of 41.0 mW, but
       sign-off measures power on the design as built, not on mutants.
   * - decode, clock of one header clock gate inverted
     - Those plane registers capture half a cycle early, and nothing reads
       them before the tile's last header beat has been taken.
   * - decode, clock of staging SRAM 0's clock gate inverted
     - The SRAM then acts at the falling edge inside its access cycle, on the
       same enable, address and data, so only its timing moves. Its read data
       is still taken before it changes, because the drain reads its rows in
       order, consecutive rows lie in different SRAMs, and so no SRAM is read
       in two consecutive cycles.
   * - decode, slot 0's residual-8 flag true for a plane-mask tile
     - The flag feeds only the room test of a rest read, which a plane-mask
       tile never issues, and the format cannot change while a rest waits.
   * - top, reset value of slot 0's tile generation bit inverted
     - Every copy of the bit is taken from the same slot's bit after the
       reset and compared only with it, so the mutant renames the two values
       of slot 0's generation and changes no decision.
   * - top, lane 3's done registers loaded while the last write is held
       (the interpolator's ``advance`` stuck at 1 in their load enable)
     - A held write keeps its slot and error flag, so the values loaded early
       are those loaded at release, and the top reads ``done_slot`` and
       ``done_error`` only with ``done_valid``.

What is not verified
--------------------

* Sign-off's bench cannot override the package constant, so it runs only at
  the chosen ``LANE_PIXELS`` of 8. ``make bench-lane-pixels`` builds the same
  bench with Verilator on a copy of the package set to 4, and again at 8, and
  runs every test. At 4 all twelve pass, and ``plane_tile_cycles`` is 64.0
  against the limit of 65. ``make test-bench-lane-pixels-bad`` shows it
  failing on a lane that never writes one bank at 4 pixels.
* No run drives two tiles to complete in one cycle, since the lanes finish
  tiles in order and the bench cannot force it from the ports.
* TILES is not run to its 16-bit wrap.
* The scan shift simulation runs on the placed databases, and simulates the
  partitions' chains only in each partition's own run. At the top, chains 2
  to 11 are checked for their wiring to the partitions.
