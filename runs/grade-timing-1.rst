grade-timing-1
==============

Release 1.2's routed databases (run make-signoff-8, commit ``127f37b``),
timed at the 1,250 MHz grade's 800 ps without any change to the layout. Each
level got sign-off's timing group under its ``_1250`` configuration
(``signoff run signoff/NAME_1250.toml --only timing``, one ``--out`` a run),
and flat timing ran at 800 ps (``DTL_GRADE=1250``) on the routed netlists and
SPEF of all five levels. This run decides which paths the 800 ps closure has
to change and where.

.. code-block:: text

    dtl_lane_1250        setup -16.4 ps, 1 of 8792 endpoints, hold +11.1 ps
    dtl_decode_1250      setup -56.3 ps, 113 of 5982 endpoints (-3.263 ns in all), output setup -19.1 ps, hold +12.7 ps
    dtl_lane_guard_1250  setup -51.9 ps, 6 of 8794 endpoints (-0.227 ns in all), hold +11.1 ps
    dtl_top_1250         setup -46.3 ps, 14 of 2307 endpoints (-0.411 ns in all), output setup -16.1 ps, hold +6.4 ps
    flat, slow corner    setup -71.8 ps from ts_cmd_valid to u_scoreboard.outstanding[3][1]
    flat, fast corner    hold +8.4 ps

Every other group of the run passed: clocks (insertion, skew and the port
registers' spread against 5% of 800 ps), electrical, corners, sdc and
constrained. Hold does not depend on the period.

Worst setup slack at SS by class, from the runs' ``sta.tsv`` (one row for
each endpoint, its worst path). The top's rows come from its own run, in
which the partitions are their views:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Worst (ps)
     - Endpoints below 0
     - Worst path
   * - lane
     - register to clock gate enable
     - -16.4
     - 1
     - ``u_ds_port.request_quad[0]`` to ``g_pixel[7].u_interpolator.u_clock_gate``
   * - lane
     - register to register
     - +18.3
     - 0
     - ``u_expander.group_planes[15]`` to ``g_pixel[7].u_interpolator.sum_q[41]``
   * - lane
     - register to output (``ds_*``, ``done_*``, ``fill_*``)
     - +28.0
     - 0
     - ``rst_q`` to ``ds_rsp_valid``
   * - lane
     - input to register (``fill_*``, ``ds_*``)
     - +37.0, +95.8
     - 0
     - ``fill_data[20]`` to ``u_fill_buffer.word_data_q[20]``
   * - lane
     - register to SRAM, SRAM to register
     - +355.9, +370.8
     - 0
     - ``u_arbiter.bank_write_mask[1]`` to a bank's ``wmask_in[63]``
   * - decode
     - input ``axi_arready`` to the address registers
     - -56.3
     - 113
     - ``axi_arready`` to ``u_read.axi_araddr[15]``
   * - decode
     - register to output (``axi_arvalid``, ``axi_rready``)
     - -19.1
     - 2
     - ``reset`` to ``axi_arvalid``
   * - decode
     - register to register
     - +66.8
     - 0
     - ``u_fill.plane_slot[0]`` to ``u_fill.fill_plane_data[24]``
   * - decode
     - register to SRAM, SRAM to register
     - +92.0, +346.1
     - 0
     - ``u_stage.buffer_valid[0]`` to a staging SRAM's ``wd_in[89]``
   * - decode
     - fill and command links, in and out
     - +31.3 to +113.2
     - 0
     - ``reset`` to ``fill_valid``
   * - guard lane
     - register to clock gate enable
     - -51.9
     - 5
     - as in the base lane, through the guard's arbitration
   * - guard lane
     - input ``ds_req_valid`` to ``u_ds_port.ready_q``
     - -46.1
     - 1
     - the guard's ready logic in spare cells
   * - top
     - input ``ts_cmd_valid`` to the scoreboard and queue
     - -46.3
     - 10
     - ``ts_cmd_valid`` to ``u_scoreboard.outstanding[3][1]``
   * - top
     - input ``ts_cmd_valid`` to the queue entries' clock gates
     - -28.0
     - 4
     - ``ts_cmd_valid`` to ``u_queue.gen_entry[3].u_entry_clock_gate``
   * - top
     - output ``axi_arvalid``, input ``axi_arready`` (through the decode view)
     - -16.1, -5.6
     - 3
     - ``u_decode/axi_arvalid`` to ``axi_arvalid``
   * - top
     - register to register, clock gate enables, links
     - +210.0
     - 0
     - ``u_queue.read_pointer[0]`` to ``u_queue.u_cmd_clock_gate``
   * - top
     - ``cfg_clk`` at 1,600 ps (inputs, register block)
     - +436.9, +448.9
     - 0
     - ``cfg_araddr[2]`` to ``u_cfg_slave.cfg_rdata[3]``

Flat timing at 800 ps, by interface, slow corner (setup) and fast corner
(hold):

.. code-block:: text

    Interface ds_in    setup  67.7 ps   hold  20.7 ps
    Interface ds_out   setup  59.3 ps   hold  50.0 ps
    Interface axi_in   setup -50.0 ps   hold  20.1 ps
    Interface axi_out  setup   6.3 ps   hold  53.7 ps
    Interface fill     setup 195.2 ps   hold  39.6 ps
    Interface done     setup 242.3 ps   hold  57.6 ps
    Interface cmd      setup 257.3 ps   hold  93.8 ps
    Interface ts       setup -71.8 ps   hold  28.1 ps
    Interface cfg      setup 220.4 ps   hold  12.0 ps
    Interface scan     setup  54.6 ps   hold  21.0 ps

Causes
------

Every miss is on a path that starts or ends at a port with a fixed budget, or
at a clock gate enable. No register-to-register path, SRAM pin, fill or
credit link or ``cfg_clk`` path misses, and the fill spine keeps 195 ps flat.
Release 1.2 was closed at 889 ps, so the flow had no reason to shorten these
paths further. In detail:

- ``ts_cmd_valid`` reaches the scoreboard's counters through nine cells
  (about 300 ps after the 400 ps budget): the accept is decoded, added to each
  slot's count and compared, and only then does the count reach its register.
  Flat timing loses 26 ps more than the top's own run, since the top's
  scoreboard registers arrive 68 ps before the design's mean at SS.
- ``axi_arready`` loads 38 address and length registers through an OR gate
  and two buffers of fanout 23 and 15, and the capturing registers arrive
  41 ps before the reference register of the budget.
- The lane's interpolator clock gates are clocked near the root (100 ps after
  the partition's pin against the registers' 230 ps) and their enable comes
  through four cells and three fanout buffers at 155 ps of slew, so the
  gate's setup alone takes 86 ps.
- In the guard lane, the ECO took ``ds_req_valid`` for the new ready logic
  from a copy behind the input's seven hold buffers (about 170 ps at SS), and
  the spare AND4 cells drive 5 fF wires between two clusters.

Fixes that followed, each at its cause: the top's accept selects between
counts formed ahead of it, and each queue entry's clock gate enable is one
gate from ``ts_cmd_valid`` (RTL, commit ``d2c0652``); the guard ECO never
takes a signal from behind a hold buffer; every level is closed at 800 ps,
so that repair sizes the ``axi_arready`` fanout, the clock gate enables and
the port paths for the new period. The first flow run at 800 ps is
grade-route-1.
