Perpignan-DTL interface
=======================

This is what you see at the ports and registers of ``dtl_top`` and of its
partitions. Every port is synchronous to the rising edge of ``core_clk``
except the ``cfg_`` port, which is synchronous to the rising edges of
``cfg_clk`` (the ``core_clk`` edges at the end of a cycle in which
``cfg_phase`` is high). Vectors are little-endian. Every ready and valid
output is 0 while the logic behind it is in reset. Both speed grades behave
alike at every port, cycle for cycle; only the clock period differs.

Top ports
---------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 889 ps, or 800 ps in the 1,250 MHz grade
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, asynchronous
   * - ``cfg_phase``
     - out
     - 1
     - high in the ``core_clk`` cycle that ends with a ``cfg_clk`` edge
   * - ``scan_enable``
     - in
     - 1
     - shift enable and clock-gate test enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - chain inputs (0 and 1 top, 2 and 3 decode, 2L+4 and 2L+5 lane L)
   * - ``scan_out``
     - out
     - 12
     - chain outputs; low in the RTL

Tile scheduler
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ts_cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``ts_cmd_ready``
     - out
     - 1
     - the queue has room (register output)
   * - ``ts_cmd_slot``
     - in
     - 2
     - slot to load
   * - ``ts_cmd_addr``
     - in
     - 28
     - record address in 16-byte units
   * - ``ts_done_valid``
     - out
     - 1
     - one-cycle pulse: a tile has completed
   * - ``ts_done_slot``
     - out
     - 2
     - its slot
   * - ``ts_done_error``
     - out
     - 1
     - the tile ended with an error
   * - ``ts_slot_resident``
     - out
     - 4
     - bit s is high while slot s holds a complete tile

A command that is not accepted may be changed or withdrawn.

AXI4 read master
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - read address ready
   * - ``axi_araddr``
     - out
     - 32
     - byte address, 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - beats minus one
   * - ``axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - read data ready
   * - ``axi_rdata``
     - in
     - 128
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - response; anything but 0 (OKAY) is an error
   * - ``axi_rlast``
     - in
     - 1
     - last beat of a burst

The fabric must take ARSIZE as 4 (16 bytes), ARBURST as INCR and one ARID for
all reads. These are not ports. ``axi_araddr`` and ``axi_arlen`` hold while
``axi_arvalid`` is high and ``axi_arready`` is low. ``axi_arvalid`` is low for
at least one cycle after every address handshake, so addresses go out at most
every second cycle. Release 1.2 could issue one in every cycle.
``axi_rready`` is high in every cycle out of reset.

Depth/stencil
~~~~~~~~~~~~~

One port per lane. At the top, lane ``L``'s port is bit ``L`` of each one-bit
signal and the ``L``-th field of each vector (``ds_req_wdata[128L+127:128L]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width per lane
     - Description
   * - ``ds_req_valid``
     - in
     - 1
     - a request is offered
   * - ``ds_req_ready``
     - out
     - 1
     - the lane accepts a request (register output)
   * - ``ds_req_slot``
     - in
     - 2
     - slot
   * - ``ds_req_quad``
     - in
     - 6
     - ``{quad_y[2:0], quad_x[2:0]}``
   * - ``ds_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``ds_req_wdata``
     - in
     - 128
     - four pixels, pixel i in bits [32i+31:32i]
   * - ``ds_req_mask``
     - in
     - 4
     - pixel write enables
   * - ``ds_rsp_valid``
     - out
     - 1
     - read response, 4 cycles after acceptance
   * - ``ds_rsp_rdata``
     - out
     - 128
     - four pixels

Guard revision
^^^^^^^^^^^^^^

In the base revision ``ds_req_ready`` is high in every cycle out of reset. In
the guard revision a lane also drops it for single cycles, so that its loader
never loses more than four bank cycles in a row. Ready is low in cycle ``t``
exactly when the loader has lost the bank cycles of the requests accepted in
cycles ``t - 4`` to ``t - 1``, all of them writes ("Perpignan-DTL
specification", section "Guard revision"). It is high in cycle ``t + 1`` and
low at most once in any five consecutive cycles.

A request offered in a low cycle is not accepted and waits, and the latency
of ``ds_rsp_valid`` above is counted from its acceptance. A core reset clears
the loss history, and ready stays low in reset as it does in the base
revision.

In the guard revision ``ds_req_valid``, ``ds_req_write`` and
``ds_req_quad[0]`` reach the ready register through logic in the same cycle,
besides their own input registers. This is a second exception to the rule in
"Partition ports".

AXI4-Lite slave
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - write address handshake
   * - ``cfg_awaddr``
     - in
     - 8
     - byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - read address handshake
   * - ``cfg_araddr``
     - in
     - 8
     - byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_rresp``
     - out
     - 2
     - as ``cfg_bresp``

The slave takes a write address and write data independently, each into a
one-entry buffer (``cfg_awready`` and ``cfg_wready`` are high while their
buffer is empty). At the first ``cfg_clk`` edge at which both buffers are full
and ``cfg_bvalid`` is low, the write is performed and ``cfg_bvalid`` rises.
So a write whose address and data are taken at one edge gets its response
from the next edge on. A read address is taken when no read response
is waiting (``cfg_arready``), and ``cfg_rvalid`` rises at the same edge, with
the data read at that edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE
     - 1
     - 1 lets queued commands dispatch; 0 holds them in the queue
   * - 0x04
     - STATUS
     - RO
     - [3:0] RESIDENT, [7:4] LOADING, [10:8] QUEUED
     - 0
     - slot states and commands in the queue (0 to 4)
   * - 0x08
     - ERROR
     - RW1C
     - [3:0] SLOT_ERROR
     - 0
     - bit s set when a tile of slot s ends with an error
   * - 0x0C
     - TILES
     - RO
     - [15:0] COUNT
     - 0
     - tiles completed since the core reset, errors included; wraps
   * - 0x10
     - ID
     - RO
     - [31:0]
     - 32'h44544C31
     - identification

Unlisted bits read as 0. A write updates only the bytes whose strobe is set.
An address above 0x10 gets DECERR. Any other address that is not a multiple
of 4 gets SLVERR, as does a write to a read-only register. Failed accesses
change nothing, and failed reads return 0.

STATUS, ERROR and TILES are kept in the ``core_clk`` domain and read from the
``cfg_clk`` domain without synchronizers (the clocks are related). A read
returns their values in the ``core_clk`` cycle that ends at its ``cfg_clk``
edge, and a tile counts in them from the cycle of its ``ts_done_valid``. A
``core_rst_n`` clears them. A ``cfg_rst_n`` alone does not.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - depth/stencil write and loader write to one bank in one bank cycle
     - The depth/stencil write is performed. The loader holds its whole write
       (all banks) and retries in the next bank cycle.
   * - depth/stencil read and loader write of one pair in one bank cycle
     - The read returns the pair either before or after the write; the order
       is free. It happens only on a slot that is loading.
   * - depth/stencil access to a slot that is loading
     - Reads return undefined data. A write lands, but the loader can write
       the same pixels later. Which value each pixel keeps is free.
   * - depth/stencil read after a write to the same quad
     - A read accepted in any cycle after the write's acceptance returns the
       written pixels.
   * - command for a slot that is loading
     - Accepted into the queue if there is room. It waits at the head until
       the load in progress completes, and blocks the commands behind it.
   * - command for a slot that is resident
     - Accepted. The resident bit clears in the cycle after acceptance, and
       the slot is reloaded when the command reaches the head.
   * - two commands for one slot in the queue
     - Loaded one after the other, in order. The first completion does not
       make the slot resident; only the completion of the last accepted
       command for the slot does.
   * - two tiles completing in one cycle
     - Reported on ``ts_done_*`` in successive cycles, lower slot first.
   * - configuration write while tiles are in flight
     - Tiles in flight are not affected. CTRL.ENABLE = 0 holds only commands
       that have not yet been dispatched. A CTRL write takes effect in the
       ``core_clk`` cycle after the ``cfg_clk`` edge that performs it, and a
       command can dispatch at the earliest in the cycle after its
       acceptance.
   * - write to ERROR in the cycle where an error sets a bit
     - The bit stays set.
   * - register read and write in the same ``cfg_clk`` cycle
     - The read returns the value from before the write.
   * - ``cfg_rst_n`` alone
     - The AXI4-Lite slave and CTRL return to reset. Transfers in progress on
       ``cfg_`` are lost. Tiles in flight, STATUS, ERROR and TILES are
       untouched.
   * - ``core_rst_n`` alone
     - Everything returns to reset, the configuration included. Tiles in
       flight and queued commands are lost, every slot becomes empty, and the
       contents of tile memory are undefined.

Partition ports
---------------

The partitions are joined only through the top. Every partition output is a
register output, and every partition input goes straight to a register, with
one exception: ``axi_arready`` enables the address register of the decode
partition directly, as the AXI4 handshake requires.

``dtl_lane``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst``
     - in
     - 1
     - synchronous reset from the top, active high
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``lane_id``
     - in
     - 2
     - lane number, tied at the top; gives the quadrant origin
   * - ``ds_*``
     - as above
     - 272 pins
     - depth/stencil port
   * - ``fill_valid``
     - in
     - 1
     - a payload word
   * - ``fill_error``
     - in
     - 1
     - the tile of this word has seen an error so far
   * - ``fill_data``
     - in
     - 32
     - payload word
   * - ``fill_credit``
     - out
     - 1
     - one-cycle pulse: a word left the fill buffer
   * - ``fill_plane_valid``
     - in
     - 1
     - a plane transfer
   * - ``fill_plane_index``
     - in
     - 2
     - plane number; transfers come in order 0 to 3
   * - ``fill_plane_data``
     - in
     - 80
     - ``{DZDY[23:0], DZDX[23:0], Z0[31:0]}``
   * - ``fill_plane_format``
     - in
     - 2
     - FORMAT of the tile
   * - ``fill_plane_slot``
     - in
     - 2
     - slot of the tile
   * - ``fill_plane_abort``
     - in
     - 1
     - the tile is aborted and has no payload
   * - ``fill_plane_credit``
     - out
     - 1
     - one-cycle pulse: a plane set is free
   * - ``done_valid``
     - out
     - 1
     - one-cycle pulse: the lane finished a tile
   * - ``done_slot``
     - out
     - 2
     - its slot
   * - ``done_error``
     - out
     - 1
     - the tile had an error

``dtl_decode``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst``
     - in
     - 1
     - clock and reset as for the lane
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``axi_*``
     - as above
     -
     - AXI4 read master
   * - ``cmd_valid``
     - in
     - 1
     - a dispatched command; always taken
   * - ``cmd_slot``
     - in
     - 2
     - slot
   * - ``cmd_addr``
     - in
     - 28
     - record address in 16-byte units
   * - ``fill_valid``, ``fill_error``
     - out
     - 1
     - common to the four lanes
   * - ``fill_data``
     - out
     - 128
     - lane L's word in bits [32L+31:32L]
   * - ``fill_credit``
     - in
     - 4
     - credit pulses, bit L from lane L
   * - ``fill_plane_*``
     - out
     - as for the lane
     - plane bus, common to the four lanes
   * - ``fill_plane_credit``
     - in
     - 4
     - plane credit pulses, bit L from lane L

The top carries each link through one register stage in each direction, so a
word sent by the decode partition at one edge reaches the lane's input register
two edges later.
