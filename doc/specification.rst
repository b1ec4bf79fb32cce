Perpignan-DTL specification
===========================

Perpignan-DTL is the depth tile loader of one shader core. At the start of a
render pass it reads compressed depth tiles over an AXI4 read port, expands each
32x32 tile and writes it into one of four tile slots of the tile depth memory.
The depth/stencil unit reads and writes the same memory through one port per
lane, and its requests win bank conflicts. The design runs on one clock,
``core_clk``, at 1.125 GHz (889 ps), with a configuration port on the divided
``cfg_clk``. It is built in ASAP7 and signed off at three levels. The same
silicon is sold in a second speed grade at 1.25 GHz (see Speed grades).

This document is the specification that you verify against. The ports,
registers and every case where two requests meet on one resource are given in
"Perpignan-DTL interface". Floorplan, power grid and the derived budgets are in
"Perpignan-DTL physical plan".

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``dtl_top``
     - 1
     - command queue, slot scoreboard, AXI4-Lite slave and registers, clock
       divider, reset synchronizers, fill-link pipeline
   * - decode partition
     - ``dtl_decode``
     - ``u_decode``
     - AXI4 read master, header parser, staging store on two
       ``fakeram_256x128``, fill distributor
   * - lane partition
     - ``dtl_lane``
     - ``u_lane0`` to ``u_lane3``
     - plane stepper and interpolators, write crossbar with residual add, bank
       arbiter, depth/stencil port, read return mux, four
       ``fakeregfile_128x64``

The lane is hardened once and placed four times. SRAMs, clock gates and
synchronizers sit behind the wrappers ``dtl_bank_ram``, ``dtl_stage_ram``,
``dtl_clock_gate``, ``dtl_sram_clock_gate`` and ``dtl_reset_sync``.

The sizing parameter ``LANE_PIXELS`` (package ``dtl_pkg``) is the number of
pixels that one lane writes per cycle. It takes the values 4 and 8 and is set
to 8. The value 6 is not supported, because a lane holds 256 pixels and a group
of six would split a quad across two bank cycles.

Normal operation
----------------

1. The tile scheduler pushes a command (slot, record address) on ``ts_cmd_*``.
   Accepting it clears the slot's resident bit.
2. The command waits in a four-entry queue. The head is dispatched to the
   decode partition when its slot is not loading and ``CTRL.ENABLE`` is 1. A
   head whose slot is loading blocks the queue until that load completes.
3. The decode partition reads the 64-byte header and the first 16 payload
   beats of the record as one 20-beat read. Up to four tiles (one per slot)
   are read ahead in this way. Once the header of a tile is parsed, the rest of
   its payload is read.
4. The fill distributor sends each tile's planes to all four lanes on the
   plane bus and then the payload, one 128-bit beat per cycle at most, a
   32-bit word to each lane.
5. Each lane expands its quadrant (256 pixels) at up to ``LANE_PIXELS`` pixels
   a cycle and writes pixel pairs into its four banks.
6. When all four lanes have written their last pair of a tile, the top pulses
   ``ts_done_valid`` for the slot and sets its resident bit.

Tile record
-----------

A tile record starts on a 16-byte boundary in memory and consists of a 64-byte
header and a payload. The record address on ``ts_cmd_addr`` is in units of 16
bytes (byte address ``{ts_cmd_addr, 4'b0}``). A record must lie below
address 2^32. A beat is 128 bits, and byte ``b`` of a beat is bits
``[8b+7:8b]``.

Header
~~~~~~

The header is four beats. Beat 0 is the control beat:

.. list-table::
   :header-rows: 1

   * - Bits of beat 0
     - Field
     - Meaning
   * - [1:0]
     - FORMAT
     - 0 plane mask, 1 residual 8-bit, 2 residual 16-bit, 3 raw depth
   * - [3:2]
     - PLANES
     - number of planes minus one
   * - [15:4]
     - reserved
     - must be zero
   * - [31:16]
     - MAGIC
     - must be 16'hD71E
   * - [127:32]
     - reserved
     - must be zero

Beats 1 to 3 form the 384-bit vector ``H = {beat3, beat2, beat1}``. Plane
``p`` (0 to 3) takes 96 bits of it:

.. list-table::
   :header-rows: 1

   * - Bits of H
     - Field
     - Meaning
   * - [96p+31 : 96p]
     - Z0
     - depth at pixel (0, 0) of the tile, unsigned 32-bit
   * - [96p+55 : 96p+32]
     - DZDX
     - depth step per pixel in x, signed, 8 fraction bits
   * - [96p+63 : 96p+56]
     - ignored
     -
   * - [96p+87 : 96p+64]
     - DZDY
     - depth step per pixel in y, signed, 8 fraction bits
   * - [96p+95 : 96p+88]
     - ignored
     -

Planes with an index of PLANES + 1 or more are taken as zero (Z0, DZDX and
DZDY all 0), whatever the record holds.

A header is malformed when MAGIC is wrong, a reserved bit is set, or FORMAT
is not 0 and PLANES is not 0. A malformed header aborts the tile (see Errors).

Payload
~~~~~~~

.. list-table::
   :header-rows: 1

   * - FORMAT
     - Payload beats
     - Pixels per lane word
     - Tile fill time
   * - 0 plane mask
     - 16
     - 16 codes of 2 bits
     - 256 / LANE_PIXELS cycles (32 at 8)
   * - 1 residual 8-bit
     - 64
     - 4 signed residuals of 8 bits
     - one beat a cycle
   * - 2 residual 16-bit
     - 128
     - 2 signed residuals of 16 bits
     - one beat a cycle
   * - 3 raw depth
     - 256
     - 1 depth of 32 bits
     - one beat a cycle

Every payload beat carries one 32-bit word for each lane: bits
``[32L+31:32L]`` are lane ``L``'s word. Word ``k`` of a lane (its ``k``-th
word in the payload) holds the lane's pixels ``j`` as follows, with ``i`` the
position inside the word:

.. list-table::
   :header-rows: 1

   * - FORMAT
     - Pixel j
     - Bits of the word
   * - 0
     - 16k + i, i = 0..15
     - [2i+1 : 2i], the plane index
   * - 1
     - 4k + i, i = 0..3
     - [8i+7 : 8i]
   * - 2
     - 2k + i, i = 0..1
     - [16i+15 : 16i]
   * - 3
     - k
     - [31:0]

Pixel order
~~~~~~~~~~~

Lane ``L`` owns the 16x16 quadrant whose origin is ``x0 = 16*(L mod 2)``,
``y0 = 16*(L div 2)`` (lane 0 north-west, lane 1 north-east, lane 2 south-west,
lane 3 south-east, with y growing southward). A quad is 2x2 pixels. The lane's
pixel ``j`` (0 to 255) lies at

* ``quad_y = j[7:5]``, ``quad_x = j[4:2]``, ``row = j[1]``, ``col = j[0]``
* ``x = x0 + 2*quad_x + col``, ``y = y0 + 2*quad_y + row``.

So four consecutive pixels form a quad (upper left, upper right, lower left,
lower right), and eight form two horizontally adjacent quads.

Depth of a pixel
~~~~~~~~~~~~~~~~

For a pixel at tile coordinates (x, y), with plane ``p`` and residual ``r``:

.. code-block:: text

   s = x * DZDX[p] + y * DZDY[p]            (signed, exact)
   v = Z0[p] + ((s + 128) >>> 8) + r        (signed, exact; >>> rounds toward minus infinity)
   depth = 0 if v < 0, 32'hFFFFFFFF if v > 32'hFFFFFFFF, else v

* Plane mask: ``p`` is the pixel's code and ``r = 0``.
* Residual 8-bit and 16-bit: ``p = 0`` and ``r`` is the sign-extended residual.
* Raw: depth is the word, and the planes are not used.

Tile memory
-----------

Each lane holds its quadrant for four slots in four banks of 128 words of 64
bits. A word holds a pixel pair, the two horizontally adjacent pixels of one
row of a quad, with the left pixel in bits [31:0] and the right pixel in bits
[63:32].

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bank of a pair
     - ``{quad_x[0], row}``
   * - word address in the bank
     - ``{slot[1:0], quad_y[2:0], quad_x[2:1]}``

At 8 pixels a cycle the loader writes two horizontally adjacent quads, one
pair into each bank. At 4 pixels it writes one quad into two banks. Residual
16-bit and raw tiles arrive at fewer pixels a cycle than that, and the loader
then writes the pixels that it has, with a write mask.

Depth/stencil port
------------------

Each lane has one depth/stencil port. A request names a slot, a quad
(``ds_req_quad = {quad_y, quad_x}``), read or write, 128 bits of data and a
4-bit pixel mask. Pixel ``i`` of the quad (0 upper left, 1 upper right, 2
lower left, 3 lower right) is bits ``[32i+31:32i]`` of ``ds_req_wdata`` and
``ds_rsp_rdata``, and bit ``i`` of ``ds_req_mask``. A write changes the pixels
whose mask bit is set. A read returns all four pixels, and ignores the mask.

A request is accepted in a cycle in which ``ds_req_valid`` and
``ds_req_ready`` are both high. The response to a read accepted in cycle
``t`` is on ``ds_rsp_valid`` and ``ds_rsp_rdata`` in cycle ``t + 4``. There
is no backpressure on responses, and they come in request order. Writes get
no response. A read returns every write accepted in an earlier cycle.

``ds_req_ready`` is the output of a register. In this revision it is high in
every cycle out of reset.

Bank arbitration
~~~~~~~~~~~~~~~~

A depth/stencil request is registered at the port in the cycle after it is
accepted, and reaches the banks one cycle later (its bank cycle). A write uses
the write ports of the two banks that hold its quad, whatever its mask. A read
uses their read ports, which the loader never uses.

The loader forms its write one cycle before its bank cycle, from registers.
If a depth/stencil write of that bank cycle uses any bank that the loader's
write needs, the depth/stencil write wins, and the loader holds its whole write
to a later cycle. A lane that holds its write stops taking fill data and
stops returning credits, so no fill data is lost however long the loader
waits. This revision has no bound on the number of bank cycles that the loader
can lose in a row.

Guard revision
~~~~~~~~~~~~~~

The guard revision bounds the starvation of the loader. After the loader has
lost four bank cycles in a row, it wins the next one. The lane enforces this at
the port: ``ds_req_ready`` is low in the port cycle whose request would take
that bank cycle, which is two cycles before it. Everything else on the port,
the bank arbitration included, is as in the base revision.

The loader loses bank cycle ``b`` when its write waits for ``b`` and the
depth/stencil write of bank cycle ``b`` uses one of the banks that the
loader's write needs. A held write keeps its banks, so the next loss is
already decided by the write accepted one cycle earlier. Out of reset,
``ds_req_ready`` is low in port cycle ``t`` exactly when the loader loses bank
cycles ``t - 2``, ``t - 1``, ``t`` and ``t + 1``. These are the bank
cycles of the requests accepted in cycles ``t - 4`` to ``t - 1``, and every one
of those requests is therefore a write. No request is accepted in cycle ``t``,
bank cycle ``t + 2`` has no depth/stencil write, and the loader's held write
takes it.

The drop depends only on the history. ``ds_req_ready`` falls in cycle ``t``
whether or not a request is offered in that cycle, and for a read as well as a
write. It is high again in cycle ``t + 1``, and because the next run of four
losses needs four more accepted writes, it is low at most once in any five
consecutive cycles. With a conflicting write offered in every cycle and a
loader that always has a write waiting, it is low in every fifth cycle.

The depth/stencil unit sees a cycle in which its request is not accepted. The
request waits, and it is accepted in the next cycle if it is still offered.
Timing is counted from acceptance as before, so a read still returns 4 cycles
after it is accepted, and requests still complete in the order of acceptance.

The port cannot see the loader's writes, but two properties can be checked
from the port alone: every low cycle out of reset follows four cycles of
accepted writes, and no five consecutive cycles hold two low cycles. To make
the guard act, offer writes in every cycle while a plane-mask tile loads into
another slot. At ``LANE_PIXELS`` of 8 every loader write of such a tile covers
two quads, so it needs all four banks and conflicts with any depth/stencil
write.

A core reset clears the loss history. ``ds_req_ready`` is low from the cycle
in which the lane enters reset, as in the base revision (see Resets), and bank
cycles lost before the reset do not count afterwards. Out of reset, the
earliest cycle in which the guard can hold ``ds_req_ready`` low is the fifth
cycle after it rises, since the four losses before that need writes accepted
in the four cycles after it rises.

The base revision never drops ``ds_req_ready`` out of reset, however many bank
cycles the loader loses.

Decode partition
----------------

Reads
~~~~~

The read master issues, for every command in order, a first read of 20 beats
at the record address: the header and the first 16 payload beats. When these
20 beats would cross a 4 KB boundary, they are issued as two bursts split at
the boundary. First reads run ahead of the payload, up to one tile for each
slot.

Once a tile's header is parsed and is not malformed, the rest of its payload
(payload beats 16 and up, at byte offset 320 of the record) is read in bursts
of at most 256 beats, none of which crosses a 4 KB boundary. A rest goes out
once its header is parsed and the staging store's queue has room for it,
ahead of any first read not yet issued, and its bursts go out back to back.
While it waits for room, first reads of later tiles can go out. Every burst has
``ARSIZE`` of 16 bytes and an incrementing address, and all use one ID, so
data returns in request order.

``axi_arvalid`` falls for at least one cycle after every address handshake,
and the next address is loaded in that cycle, so that ``axi_arready`` reaches
one register only. An address therefore goes out at most every second cycle.
Only a burst cut at a 4 KB boundary can be shorter than two beats, and the
reads run ahead of the data, so the read port's rate is kept. Release 1.2
could issue an address in every cycle; the change serves the 1,250 MHz
grade, in which the 540 ps budget of ``axi_arready`` at the decode partition
left 230 ps for the input and its load of 38 address registers.

The read master checks ``axi_rlast`` against its own beat count. A beat whose
``axi_rlast`` is wrong is handled as if it had an error response.

Staging store
~~~~~~~~~~~~~

The two staging SRAMs form one store of 512 rows of 128 bits. Row ``r`` lies
in SRAM ``r[0]`` at address ``r[8:1]``, so consecutive rows alternate between
the two SRAMs and the store can take one beat and give one beat in most
cycles. Rows 0 to 63 hold the first 16 payload beats of each slot (slot ``s``
in rows ``16s`` to ``16s+15``). Rows 64 to 511 form a queue of 448 rows for
the rest of the payload, which is read in tile order. A rest read is issued
only when the queue has room for all of its beats. The header is kept in
registers, one set for each slot, and never enters the store.

Each SRAM has one port. When a write and a read need the same SRAM in one
cycle, the read goes first and the write waits in a one-entry write buffer.
The fill distributor issues no read to the SRAM of a buffered write, so that
write lands in the next cycle, while the next beat takes the buffer. The store
therefore takes a beat in every cycle, and ``axi_rready`` is high in every
cycle out of reset.

Fill links
~~~~~~~~~~

The fill distributor handles tiles in command order. For each tile it first
sends the planes over the plane bus, four transfers (plane 0 to 3) to all
lanes at once, and then the payload beats from the store, one word to each
lane. Each lane returns a credit for every word that leaves its 16-entry fill
buffer, and a plane credit for every plane set that it frees. The decode
partition starts with 16 word credits and 2 plane credits for each lane, and
sends a beat only when all four lanes have a credit. A lane that stalls
therefore stalls the other three, and no word is ever dropped.

Lane partition
--------------

A lane holds two plane sets, so that the next tile's planes load while the
current tile fills. Its stepper keeps, for each plane, the sum
``x * DZDX + y * DZDY`` at the origin of the current pixel group, and the
interpolators add each pixel's offset within the group, round, add Z0 and the
residual, and clamp. The lane frees a plane set, and returns its plane credit,
when the last write of the tile has won its bank cycle. At that point it
reports the tile to the top on ``done_*``.

Pipelines
---------

Every partition input goes to a register first and every output leaves from a
register. The stages below are those of the RTL, each sized to the stage
budgets of the physical plan (600 ps register to register, 460 ps from an SRAM
read, 440 ps to SRAM pins, 520 ps to a clock-gate enable).

.. list-table:: Lane
   :header-rows: 1

   * - Stage
     - Registers
   * - input
     - fill link, plane bus, ``lane_id``, depth/stencil request (R1),
       ``rst``
   * - plane stage
     - Z0, the plane sum at the quadrant origin, DZDX, DZDY and the span of a
       group, for the plane in transfer
   * - plane sets
     - two sets of four planes behind clock gates, with format, slot, abort
       and loaded flag
   * - group and stepper
     - the next group (pixel mask, plane codes or residuals, slot, last and
       error flags) and, for each plane, the sum at the group origin
   * - interpolator 1
     - for each pixel, the carry-save sum of origin, column and row offsets
       and the residual
   * - interpolator 2
     - for each pixel, the 34-bit value after rounding; the pending write
       with its bank enables, address and masks
   * - bank inputs (R2)
     - clamped data, address, enable and mask of each bank, chosen between
       the depth/stencil request and the pending write; they drive the SRAM
       pins directly
   * - read return
     - the two banks of the quad, then ``ds_rsp_*``

All stages from the group to the pending write advance together and hold
together when the loader loses a bank cycle. The decision comes from R1 and
the pending write, both registers.

.. list-table:: Decode partition
   :header-rows: 1

   * - Unit
     - Registers
   * - read master
     - a four-entry tile queue, the job being split into bursts, an
       eight-entry burst tracker and the AR register
   * - return path
     - the beat register, and the destination of the next beat (header
       register, first-chunk row or rest row)
   * - header parser
     - one set per slot, loaded beat by beat behind clock gates; the
       malformed check is registered one cycle after the control beat
   * - staging store
     - the read request one cycle ahead of the SRAMs, a one-entry write
       buffer, and the row counts that keep the drain behind the writes
   * - fill distributor
     - plane transfers, the payload read, ``fill_data`` and the credit
       counters

The top adds one register stage to every partition link in each direction,
so a word leaves the decode partition at one edge and enters the lane's input
register two edges later.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - header malformed, or an error response (or wrong ``axi_rlast``) on any
       of the four header beats
     - The tile is aborted. Its rest is not read, no pixel of the slot is
       written, and ``ts_done_valid`` comes with ``ts_done_error`` high.
   * - error response (or wrong ``axi_rlast``) on a payload beat
     - Every payload beat is still written. ``ts_done_error`` is high and the
       slot's contents are undefined.

A tile that ends with an error does not make its slot resident, and sets the
slot's bit in the ERROR register.

Slot lifecycle
--------------

A slot is empty, loading or resident. Accepting a command makes the slot not
resident at once. Dispatching it makes the slot loading. The completion makes
it resident (or empty, after an error) in the cycle of ``ts_done_valid``,
unless another command for the same slot has been accepted since this one,
up to the cycle before ``ts_done_valid``. A command accepted in the cycle of
``ts_done_valid`` itself clears the bit from the next cycle, as any acceptance
does, because the bit is a register output.
In that case the slot stays not resident, because its tile is already
replaced, and becomes resident only when the last accepted command for it
completes. ``ts_slot_resident`` is therefore a safe condition for a
depth/stencil access on its own.

The tile scheduler may push a command for a slot only after every
depth/stencil access to that slot's old tile has been accepted, and after the
last read of it has returned. The loader does not check this, because it
cannot see which accesses belong to which tile. The depth/stencil unit may
access a slot only while ``ts_slot_resident`` shows it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
     - Insertion limit
   * - ``core_clk``
     - port
     - 889 ps (800 ps in the 1,250 MHz grade)
     - 10 ns
     - 600 ps
   * - ``cfg_clk``
     - clock gate in ``dtl_top``
     - 1778 ps (1600 ps)
     - 10 ns
     - 700 ps

``cfg_clk`` is ``core_clk`` through a clock gate whose enable is a toggle
register, so ``cfg_clk`` rises at every second rising edge of ``core_clk``.
The output ``cfg_phase`` is that enable. It is high in the ``core_clk`` cycle
that ends with a rising edge of ``cfg_clk``, so the AXI4-Lite master samples
and drives the ``cfg_`` port on those edges only. The two clocks are related
and timed together, and no path between them has a synchronizer.

While the core reset is applied, the toggle register is held at 1 and
``cfg_clk`` runs at the rate of ``core_clk``, so the configuration logic is
reset with the rest of the design. After the core reset ends, the first
rising edge of ``cfg_clk`` comes one ``core_clk`` edge after the core logic
leaves reset, and the phase then repeats every two cycles. In shift mode
``scan_enable`` holds the gate open.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin takes a rising edge only in a cycle in which its SRAM
acts, so that an SRAM idle in a cycle draws no clock power in it. The gates
sit behind the SRAM wrappers, one ``dtl_sram_clock_gate`` a pin, and each takes
the enable that the SRAM pin itself samples at that edge, with
``scan_enable`` as its test enable:

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Gate enable
     - Source
   * - bank ``rclk``
     - bank read enable (``ren_in``)
     - register in R2 (lane arbiter)
   * - bank ``wclk``
     - bank write enable (``wen_in``)
     - register in R2 (lane arbiter)
   * - staging ``clk``
     - SRAM enable (``ce_in``)
     - the registered read request, or a write from the write buffer's
       registers through two gates

The SRAM models act only at an edge whose enable is high, so the gated edges
are exactly those that change an SRAM's state or read data, and the contents,
read data and timing of every access are those of the ungated design. No port
moves: the read latency of the depth/stencil port, the staging store's
drain and the loader's bank cycles are as before. A depth/stencil read and a
loader write to one bank in one cycle open both gates of that bank at the
same edge. At one address the order of the two stays free, as the interface
gives for a slot that is loading.

After a core reset ends, the R2 enables leave reset at 0 and the gates stay
closed until the first request sets one; a read in the first cycle out of
reset is decoded in R1 and reaches the bank at the next edge, as before. In
shift mode ``scan_enable`` holds every gate open, and the SRAM enables carry
whatever the chains shift, as before; no SRAM is on a chain. The guard
revision's loader win changes only which write reaches the bank enable
register, and the write gate follows that register.

Resets
------

Both resets are active low and asynchronous at the ports. Each is taken
through a two-stage synchronizer on ``core_clk`` (assertion and release alike),
then through one more register, whose output is the reset of all logic in its
domain and also gates that domain's ready and valid outputs. So a reset takes
effect at a clock edge, like any other synchronous input, and never in the
middle of a cycle. ``core_clk`` must run while a reset is low, and a reset
must stay low for at least four ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect on tiles in flight
   * - ``core_rst_n``
     - everything, configuration registers and AXI4-Lite slave included
     - lost; every slot becomes empty
   * - ``cfg_rst_n``
     - configuration registers and AXI4-Lite slave
     - none; loading continues, and CTRL returns to its reset value

The partitions take the core reset from the top over a registered link and
register it once more, so their logic and their ports follow the top's by one
cycle. The top's own logic asserts reset first and releases it last, so no
partition is in reset while the top accepts a command.

Counting from the cycle ``c`` at whose closing edge ``core_rst_n`` is first
sampled low, the ports fall quiet as follows. Release is not given to the
cycle: after a reset ends, wait for each ready to rise.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Low from
   * - ``ts_cmd_ready``, ``ts_done_valid``
     - cycle ``c + 3``
   * - ``ds_req_ready``, ``ds_rsp_valid``, ``axi_arvalid``, ``axi_rready``
     - cycle ``c + 4``
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
       ``cfg_rvalid``
     - the cycle after the first ``cfg_clk`` edge at the end of cycle ``c + 3``
       or later, so ``c + 4`` or ``c + 5``
   * - ``cfg_phase``
     - high in every cycle from ``c + 4`` until the top leaves reset

A configuration reset alone takes the same path as the core reset into the
``cfg_clk`` domain, so its ``cfg_`` outputs fall quiet at the same points,
counted from the cycle at whose end ``cfg_rst_n`` is first sampled low.

No port accepts or offers a transfer while the logic behind it is in reset.
Outstanding AXI4 reads cannot be cancelled, so the AXI4 fabric must be reset
together with ``core_rst_n``. Depth/stencil reads accepted in cycle ``c`` or
later get no response, so the depth/stencil unit must also be reset with
``core_rst_n``. The AXI4-Lite master must be reset whenever either reset is
asserted, because a transfer in progress on ``cfg_`` is lost, and it must
realign to ``cfg_phase`` before its first access afterwards.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Scan is mux-D with ``scan_enable`` as
the shift enable and as the test enable of every clock gate. Each partition
has two chains and the top has two, so the top has ``scan_in[11:0]`` and
``scan_out[11:0]``: chains 0 and 1 are the top's own, 2 and 3 the decode
partition's, and lane ``L`` has chains ``2L+4`` and ``2L+5``. The reset
synchronizers are not on any chain. In the RTL the scan outputs are driven
low, and the chains are stitched after placement.

Speed grades
------------

Two speed grades come from one layout, sorted by tested speed. Every level is
built once, closed at the faster grade's period, and signed off under the
limits of each grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` at SS
     - ``cfg_clk``
     - Sign-off configurations
   * - 1,125 MHz
     - 889 ps
     - 1,778 ps
     - ``dtl_lane``, ``dtl_decode``, ``dtl_lane_guard``, ``dtl_top``, ``dtl_top_guard``
   * - 1,250 MHz
     - 800 ps
     - 1,600 ps
     - ``dtl_lane_1250``, ``dtl_decode_1250``, ``dtl_lane_guard_1250``, ``dtl_top_1250``, ``dtl_top_guard_1250``

Both grades behave alike at every port, cycle for cycle: the depth read
returns in four cycles, a plane-mask tile fills in 32 cycles at eight pixels,
and every handshake of "Perpignan-DTL interface" is unchanged. The port
delays stay at the specification's values in picoseconds in the faster grade,
since the neighbours' paths to the ports do not shrink with the clock. So at
800 ps a tile scheduler input leaves the design 400 ps and a depth/stencil
input 480 ps, against 489 and 569 ps at 889 ps. Uncertainty, derates,
insertion delay, skew, SLVT share, outline, utilization and layers are those
of the slower grade. The macros' power for the drop analysis scales with the
clock, and each power goal keeps the slower grade's energy a cycle.

The constraints take the grade from ``DTL_GRADE`` (1125, the default, or
1250). The faster grade shortens only the period and the top's share of the
partition links (see "Perpignan-DTL physical plan", Speed grades).

Inside the design two changes were made for the faster grade, where the
tile scheduler's and the read address ports leave the least time. The
scoreboard counts each accepted tile command one cycle late, from a
register, and adds that cycle's accept back wherever it reads the count, and
a queue entry's write enable is ``ts_cmd_valid`` gated by an entry select
formed from registers. Neither changes what the port sees. The read master
lowers ``axi_arvalid`` for a cycle after each address handshake (see Reads).

Throughput
----------

With a memory that answers each read after 32 cycles and then gives one beat
a cycle, and with no depth/stencil traffic, back-to-back plane-mask tiles
complete every ``256 / LANE_PIXELS`` cycles plus at most one, so
``plane_tile_cycles x LANE_PIXELS`` is at most 264. Residual and raw tiles
complete at the rate of the read port: each record's beats, its four header
beats included, arrive at one a cycle. In steady state, back-to-back records
of one format therefore take 68 cycles each at the read port for residual
8-bit, 132 for residual 16-bit and 260 for raw, and their tiles complete at
the same mean period. A
depth/stencil read returns in 4 cycles, within the limit of 5.
