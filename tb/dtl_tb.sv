// Perpignan-DTL top-level testbench
typedef class dtl_axi_memory;
typedef class dtl_bench_log;
typedef class dtl_cfg_master;
typedef class dtl_ds_unit;
typedef class dtl_ref_model;
typedef class dtl_tile_record;
typedef class dtl_tile_scheduler;

module dtl_tb;

  import dtl_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map and responses
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_ERROR = 8'h08;
  localparam bit [7:0] REG_TILES = 8'h0C;
  localparam bit [7:0] REG_ID = 8'h10;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // reset triggers
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_TS = 1;
  localparam int TRIGGER_DS = 2;
  localparam int TRIGGER_CFG = 3;

  // clocks, resets and scan
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_phase;
  logic scan_enable;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // tile scheduler
  logic ts_cmd_valid;
  logic ts_cmd_ready;
  logic [1:0] ts_cmd_slot;
  logic [27:0] ts_cmd_addr;
  logic ts_done_valid;
  logic [1:0] ts_done_slot;
  logic ts_done_error;
  logic [3:0] ts_slot_resident;

  // AXI4 read master
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // depth/stencil, four lanes
  logic [3:0] ds_req_valid;
  logic [3:0] ds_req_ready;
  logic [7:0] ds_req_slot;
  logic [23:0] ds_req_quad;
  logic [3:0] ds_req_write;
  logic [511:0] ds_req_wdata;
  logic [15:0] ds_req_mask;
  logic [3:0] ds_rsp_valid;
  logic [511:0] ds_rsp_rdata;

  // AXI4-Lite slave
  logic cfg_awvalid;
  logic cfg_awready;
  logic [7:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [7:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  dtl_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_phase(cfg_phase),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ts_cmd_valid(ts_cmd_valid),
    .ts_cmd_ready(ts_cmd_ready),
    .ts_cmd_slot(ts_cmd_slot),
    .ts_cmd_addr(ts_cmd_addr),
    .ts_done_valid(ts_done_valid),
    .ts_done_slot(ts_done_slot),
    .ts_done_error(ts_done_error),
    .ts_slot_resident(ts_slot_resident),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ds_req_valid(ds_req_valid),
    .ds_req_ready(ds_req_ready),
    .ds_req_slot(ds_req_slot),
    .ds_req_quad(ds_req_quad),
    .ds_req_write(ds_req_write),
    .ds_req_wdata(ds_req_wdata),
    .ds_req_mask(ds_req_mask),
    .ds_rsp_valid(ds_rsp_valid),
    .ds_rsp_rdata(ds_rsp_rdata),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp)
  );

  // bench components
  dtl_ref_model model;
  dtl_axi_memory memory;
  dtl_tile_scheduler scheduler;
  dtl_ds_unit ds [4];
  dtl_cfg_master cfg;

  // clock and cycle count; cycle n ends with the n-th rising edge
  real period_ns = 0.889;
  longint cycle = 1;
  longint watchdog_cycles = 6000;
  event cycle_event;

  // latest core and cfg resets: cycle of the first low input, cycle of
  // release, the cycle at which the bench releases them, and the first
  // cycle in which the cfg_ outputs are quiet
  longint core_low_cycle = -1;
  longint core_high_cycle = -1;
  longint core_release_cycle = -1;
  longint core_cfg_quiet_cycle = -1;
  longint cfg_low_cycle = -1;
  longint cfg_high_cycle = -1;
  longint cfg_release_cycle = -1;
  longint cfg_quiet_cycle = -1;
  bit monitor_on = 1'b0;
  bit powered_up = 1'b0;
  int core_flushes = 0;
  int cfg_flushes = 0;

  // first cycles with ready after a reset
  bit core_up = 1'b0;
  longint core_up_cycle = -1;
  bit ds_up = 1'b0;
  longint ds_up_cycle = -1;
  bit cfg_up = 1'b0;
  longint cfg_up_cycle = -1;
  bit last_cfg_phase = 1'b0;

  // reset armed to start on a handshake
  int trigger_kind = TRIGGER_NONE;
  bit trigger_core = 1'b1;
  int trigger_length = 5;
  int trigger_delay = 0;
  longint trigger_start_cycle = -1;

  // bench settings and expected register state
  bit auto_readback = 1'b1;
  bit polling = 1'b0;
  bit ctrl_enable = 1'b1;
  int next_record_id = 1;
  bit [27:0] next_free = 28'h0010000;

  // Cycle engine

  initial begin : engine
    real high_ns;
    real lead_ns;

    // build the bench components
    model = new();
    memory = new();
    scheduler = new(model, memory);
    for (int lane = 0; lane < 4; lane++)
      ds[lane] = new(lane, model);
    cfg = new();

    // apply both resets at power-up
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    core_low_cycle = 1;
    core_release_cycle = 9;
    cfg_low_cycle = 1;
    cfg_release_cycle = 9;
    apply_inputs();

    // Sample outputs just before the rising edge and drive inputs just
    // after it, with the four delays rounded to whole picoseconds.
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    lead_ns = real'($rtoi(period_ns * 50.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns - lead_ns);
      sample_phase();
      #(lead_ns);
      core_clk = 1'b1;
      #(lead_ns);
      cycle++;
      drive_phase();
      ->cycle_event;
      #(high_ns - lead_ns);
      core_clk = 1'b0;
    end
  end

  // Sample the outputs of the cycle that ends at the coming edge
  task automatic sample_phase();
    dtl_bench_log::cycle = cycle;
    if (cycle > watchdog_cycles)
      dtl_bench_log::fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));

    // Flush each interface of the bench where the reset reaches the logic
    // behind it. The cfg_ port follows at the first cfg_clk edge from the
    // end of cycle c+3 on, so its phase in that cycle decides.
    if (cycle == core_low_cycle + 3) begin
      core_cfg_quiet_cycle = cycle + (cfg_phase ? 1 : 2);
      flush_top();
    end
    if (cycle == core_low_cycle + 4)
      flush_lanes();
    if (cycle == core_cfg_quiet_cycle) begin
      flush_cfg();
      core_flushes++;
      start_monitor();
    end
    if (cycle == cfg_low_cycle + 3)
      cfg_quiet_cycle = cycle + (cfg_phase ? 1 : 2);
    if (cycle == cfg_quiet_cycle) begin
      if (cycle != core_cfg_quiet_cycle)
        flush_cfg();
      cfg_flushes++;
    end
    if (!monitor_on)
      return;

    check_reset_outputs();

    // The resident bits clear at the first edge in reset or asynchronously
    // just after it, so they are left open in that cycle.
    memory.observe(cycle, axi_arvalid, axi_araddr, axi_arlen, axi_rready);
    scheduler.observe(cycle, ts_cmd_ready, ts_done_valid, ts_done_slot, ts_done_error,
                      ts_slot_resident, cycle != core_low_cycle + 3);
    for (int lane = 0; lane < 4; lane++)
      ds[lane].observe(cycle, ds_req_ready[lane], ds_rsp_valid[lane], ds_rsp_rdata[128*lane +: 128]);
    cfg.observe(cycle, cfg_phase, core_holds(cycle, 1) || cfg_holds(cycle), cfg_awready, cfg_wready,
                cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata, cfg_rresp);

    // read back a tile once it is resident, unless a newer command for
    // the slot is pending
    if (scheduler.done_now && scheduler.done_now_resident && auto_readback &&
        !scheduler.slot_pending(scheduler.done_now_slot))
      readback(scheduler.done_now_slot);
  endtask

  // Drive the inputs of the cycle that starts at this edge. The AXI4 fabric
  // and the AXI4-Lite master are reset together with core_rst_n, while the
  // tile scheduler and the depth/stencil units carry on until their ports
  // fall quiet.
  task automatic drive_phase();
    dtl_bench_log::cycle = cycle;
    memory.drive(cycle, core_holds(cycle, 1));
    scheduler.drive(cycle, core_holds(cycle, 3));
    for (int lane = 0; lane < 4; lane++)
      ds[lane].drive(ts_slot_resident, core_holds(cycle, 4));
    cfg.drive(core_holds(cycle, 1) || cfg_holds(cycle));
    apply_inputs();
    update_resets();
  endtask

  task automatic apply_inputs();
    axi_arready = memory.arready;
    axi_rvalid = memory.rvalid;
    axi_rdata = memory.rdata;
    axi_rresp = memory.rresp;
    axi_rlast = memory.rlast;

    ts_cmd_valid = scheduler.cmd_valid;
    ts_cmd_slot = scheduler.cmd.slot;
    ts_cmd_addr = scheduler.cmd_valid ? scheduler.records[scheduler.cmd.id].addr : '0;

    for (int lane = 0; lane < 4; lane++) begin
      ds_req_valid[lane] = ds[lane].req_valid;
      ds_req_slot[2*lane +: 2] = ds[lane].req.slot;
      ds_req_quad[6*lane +: 6] = ds[lane].req.quad;
      ds_req_write[lane] = ds[lane].req.write;
      ds_req_wdata[128*lane +: 128] = ds[lane].req.data;
      ds_req_mask[4*lane +: 4] = ds[lane].req.mask;
    end

    cfg_awvalid = cfg.awvalid;
    cfg_awaddr = cfg.awaddr;
    cfg_wvalid = cfg.wvalid;
    cfg_wdata = cfg.wdata;
    cfg_wstrb = cfg.wstrb;
    cfg_bready = cfg.bready;
    cfg_arvalid = cfg.arvalid;
    cfg_araddr = cfg.araddr;
    cfg_rready = cfg.rready;
  endtask

  // Resets

  // Tell whether the bench holds an interface in a core reset, from a
  // number of cycles after the input falls until the input rises
  function automatic bit core_holds(longint at, int delay);
    return core_low_cycle >= 0 && at >= core_low_cycle + delay &&
           (core_high_cycle < 0 || at <= core_high_cycle);
  endfunction

  function automatic bit cfg_holds(longint at);
    return cfg_low_cycle >= 0 && at >= cfg_low_cycle + 1 &&
           (cfg_high_cycle < 0 || at <= cfg_high_cycle);
  endfunction

  // Tell whether outputs must be quiet, from their first quiet cycle until
  // two cycles after the input rises
  function automatic bit quiet(longint at, longint first, longint high);
    return first >= 0 && at >= first && (high < 0 || at <= high + 2);
  endfunction

  // Check the ports in reset and right after it
  task automatic check_reset_outputs();
    bit top_quiet;
    bit lane_quiet;
    bit cfg_quiet;
    top_quiet = quiet(cycle, core_low_cycle + 3, core_high_cycle);
    lane_quiet = quiet(cycle, core_low_cycle + 4, core_high_cycle);
    cfg_quiet = quiet(cycle, core_cfg_quiet_cycle, core_high_cycle) ||
                quiet(cycle, cfg_quiet_cycle, cfg_high_cycle);

    // check that no transfer is offered or accepted
    if (top_quiet && (ts_cmd_ready || ts_done_valid))
      dtl_bench_log::fail($sformatf("ts_cmd_ready %b or ts_done_valid %b high in core reset", ts_cmd_ready, ts_done_valid));
    if (lane_quiet && (axi_arvalid || axi_rready || ds_req_ready != '0 || ds_rsp_valid != '0))
      dtl_bench_log::fail($sformatf("ready or valid high in core reset (axi_arvalid %b, axi_rready %b, ds_req_ready %b, ds_rsp_valid %b)",
                                    axi_arvalid, axi_rready, ds_req_ready, ds_rsp_valid));
    if (cfg_quiet && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid))
      dtl_bench_log::fail($sformatf("cfg ready or valid high in reset (awready %b, wready %b, bvalid %b, arready %b, rvalid %b)",
                                    cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));

    // check cfg_clk at the core_clk rate in core reset, up to the first
    // edge after release
    if (quiet(cycle, core_low_cycle + 4, core_high_cycle) ||
        (core_high_cycle >= 0 && cycle == core_high_cycle + 3))
      if (!cfg_phase)
        dtl_bench_log::fail("cfg_phase low while the core reset is applied");

    // Note the first cycles with ready after each release. A port counts
    // as up until its own quiet cycles begin.
    if (top_quiet)
      core_up = 1'b0;
    else if (core_high_cycle >= 0 && !core_up && ts_cmd_ready) begin
      core_up = 1'b1;
      core_up_cycle = cycle;
    end
    if (lane_quiet)
      ds_up = 1'b0;
    else if (core_high_cycle >= 0 && !ds_up && ds_req_ready != '0) begin
      ds_up = 1'b1;
      ds_up_cycle = cycle;
    end
    if (cfg_quiet)
      cfg_up = 1'b0;
    else if (core_high_cycle >= 0 && cfg_high_cycle >= 0 && !cfg_up && cfg_phase && cfg_arready) begin
      cfg_up = 1'b1;
      cfg_up_cycle = cycle;
    end

    // Check cfg_clk in every second cycle and ds_req_ready throughout. The
    // guard revision drops ready on a single lane, by its own history.
    if (core_up && cycle > core_up_cycle && cfg_phase == last_cfg_phase)
      dtl_bench_log::fail("cfg_phase does not alternate");
    if (ds_up && !dtl_ref_model::GUARD && ds_req_ready != 4'hF)
      dtl_bench_log::fail($sformatf("ds_req_ready is %b out of reset", ds_req_ready));
    if (ds_up && dtl_ref_model::GUARD)
      for (int lane = 0; lane < 4; lane++)
        ds[lane].check_ready(ds_req_ready[lane]);
    last_cfg_phase = cfg_phase;
  endtask

  // Lose the commands and slot states when the core reset reaches the top
  task automatic flush_top();
    dtl_bench_log::note($sformatf("core reset reaches the top; %0d accepted commands are lost",
                                  scheduler.in_flight.size()));
    memory.erase();
    memory.reset();
    scheduler.flush();
    model.reset_slots();
    if (powered_up)
      monitor_on = 1'b1;
  endtask

  // Judge the outputs from the power-up reset on only once it has reached
  // every interface, since before that the state is undefined
  task automatic start_monitor();
    if (!powered_up) begin
      powered_up = 1'b1;
      monitor_on = 1'b1;
    end
  endtask

  // Lose the depth/stencil accesses and the tile memory when it reaches the
  // lanes
  task automatic flush_lanes();
    int reads;
    reads = 0;
    for (int lane = 0; lane < 4; lane++)
      reads += ds[lane].reads.size();
    dtl_bench_log::note($sformatf("core reset reaches the lanes; %0d depth/stencil reads in flight are lost", reads));
    for (int lane = 0; lane < 4; lane++)
      ds[lane].flush();
    model.reset_memory();
  endtask

  task automatic flush_cfg();
    dtl_bench_log::note("reset reaches the cfg_ port; cfg transfers in flight are lost");
    cfg.flush();
    ctrl_enable = 1'b1;
  endtask

  task automatic start_core_reset(int length);
    dtl_bench_log::note($sformatf("core_rst_n low for %0d cycles", length));
    core_rst_n = 1'b0;
    core_low_cycle = cycle;
    core_high_cycle = -1;
    core_release_cycle = cycle + length;
    core_cfg_quiet_cycle = -1;
  endtask

  task automatic start_cfg_reset(int length);
    dtl_bench_log::note($sformatf("cfg_rst_n low for %0d cycles", length));
    cfg_rst_n = 1'b0;
    cfg_low_cycle = cycle;
    cfg_high_cycle = -1;
    cfg_release_cycle = cycle + length;
    cfg_quiet_cycle = -1;
  endtask

  // Release resets on time, and start an armed one in the cycle of its
  // handshake or a set number of cycles later
  task automatic update_resets();
    bit hit;
    if (!core_rst_n && cycle == core_release_cycle) begin
      core_rst_n = 1'b1;
      core_high_cycle = cycle;
    end
    if (!cfg_rst_n && cycle == cfg_release_cycle) begin
      cfg_rst_n = 1'b1;
      cfg_high_cycle = cycle;
    end

    // wait for the handshake
    if (trigger_kind != TRIGGER_NONE && core_rst_n && cfg_rst_n) begin
      case (trigger_kind)
        TRIGGER_TS: hit = ts_cmd_valid && ts_cmd_ready;
        TRIGGER_DS: hit = (ds_req_valid & ds_req_ready) != '0;
        default: hit = cfg_phase && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) ||
                                     (cfg_arvalid && cfg_arready));
      endcase
      if (hit) begin
        trigger_kind = TRIGGER_NONE;
        trigger_start_cycle = cycle + trigger_delay;
      end
    end

    if (cycle != trigger_start_cycle)
      return;
    if (trigger_core)
      start_core_reset(trigger_length);
    else
      start_cfg_reset(trigger_length);
  endtask

  task automatic arm_reset(int kind, bit core, int length, int delay = 0);
    trigger_kind = kind;
    trigger_core = core;
    trigger_length = length;
    trigger_delay = delay;
  endtask

  // Wait until an armed reset has reached every port
  task automatic wait_reset_taken(bit core);
    int flushes;
    flushes = core ? core_flushes : cfg_flushes;
    while ((core ? core_flushes : cfg_flushes) == flushes)
      @(cycle_event);
  endtask

  task automatic wait_core_up();
    while (!core_up || !ds_up || !cfg_up)
      @(cycle_event);
  endtask

  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_event);
  endtask

  function automatic bit ds_idle();
    for (int lane = 0; lane < 4; lane++)
      if (!ds[lane].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every command has completed and every access has finished
  task automatic wait_quiet();
    while (!scheduler.idle() || !ds_idle())
      @(cycle_event);
  endtask

  task automatic wait_tiles_done(int count);
    while (scheduler.done_count < count)
      @(cycle_event);
  endtask

  task automatic stop_random_traffic();
    for (int lane = 0; lane < 4; lane++)
      ds[lane].random_percent = 0;
  endtask

  task automatic start_random_traffic(int percent, bit [3:0] slots);
    for (int lane = 0; lane < 4; lane++) begin
      ds[lane].random_percent = percent;
      ds[lane].random_slots = slots;
    end
  endtask

  // Create a record of one style, at the next free address or at a given
  // one
  function automatic dtl_tile_record new_record(bit [1:0] format, int planes, int style,
                                                bit [27:0] addr = '0);
    dtl_tile_record record;
    if (addr == '0) begin
      addr = next_free + 28'($urandom_range(0, 3));
      next_free = addr + 28'(260);
    end
    record = new(next_record_id++, addr);
    record.fill(format, planes, style);
    return record;
  endfunction

  // Place a record in memory and queue its command
  task automatic load(int slot, dtl_tile_record record, int beats = 0, longint not_before = 0);
    memory.place(record, beats);
    scheduler.push(slot, record, not_before);
  endtask

  function automatic dtl_tile_record random_record(bit [1:0] format);
    return new_record(format, format == FORMAT_MASK ? $urandom_range(0, 3) : 0,
                      $urandom_range(0, 3));
  endfunction

  // Create a plane-mask record with a wrong MAGIC, which aborts
  function automatic dtl_tile_record aborted_record();
    dtl_tile_record record;
    record = random_record(FORMAT_MASK);
    record.magic = ~dtl_pkg::HEADER_MAGIC;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    return record;
  endfunction

  // Wait for the next command to be accepted, and give its cycle
  task automatic wait_accepted(output longint accepted);
    int count;
    count = scheduler.accepted_count;
    while (scheduler.accepted_count == count)
      @(cycle_event);
    accepted = scheduler.last_accept_cycle;
  endtask

  task automatic wait_until(longint at);
    while (cycle < at)
      @(cycle_event);
  endtask

  task automatic readback(int slot);
    for (int lane = 0; lane < 4; lane++)
      ds[lane].read_slot(slot);
  endtask

  task automatic check_slots(bit [3:0] slots);
    dtl_bench_log::note($sformatf("reading back slots %b through the depth/stencil ports", slots));
    wait_quiet();
    for (int slot = 0; slot < 4; slot++)
      if (slots[slot])
        readback(slot);
    wait_quiet();
  endtask

  // Register access

  task automatic cfg_wait(int id, output dtl_cfg_master::op_t op);
    while (!cfg.finished.exists(id))
      @(cycle_event);
    op = cfg.finished[id];
    cfg.finished.delete(id);
  endtask

  // Track what a completed write does to the expected registers
  task automatic note_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    if (addr == REG_CTRL && strb[0])
      ctrl_enable = data[0];
    if (addr == REG_ERROR && strb[0])
      model.error_bits &= ~data[3:0];
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                           bit [1:0] resp = OKAY);
    dtl_cfg_master::op_t op;
    cfg_wait(cfg.post_write(addr, data, strb), op);
    if (op.lost)
      dtl_bench_log::fail($sformatf("write to 0x%02h lost", addr));
    if (op.resp != resp)
      dtl_bench_log::fail($sformatf("write to 0x%02h got response %0d, expected %0d", addr, op.resp, resp));
    if (resp == OKAY)
      note_write(addr, data, strb);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data, input bit [1:0] resp = OKAY);
    dtl_cfg_master::op_t op;
    cfg_wait(cfg.post_read(addr), op);
    if (op.lost)
      dtl_bench_log::fail($sformatf("read of 0x%02h lost", addr));
    if (op.resp != resp)
      dtl_bench_log::fail($sformatf("read of 0x%02h got response %0d, expected %0d", addr, op.resp, resp));
    data = op.rdata;
  endtask

  task automatic reg_check(bit [7:0] addr, bit [31:0] expected, bit [1:0] resp = OKAY);
    bit [31:0] data;
    reg_read(addr, data, resp);
    if (data != expected)
      dtl_bench_log::fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  function automatic bit [31:0] status_word(int queued, bit [3:0] loading, bit [3:0] resident);
    return {21'b0, 3'(queued), loading, resident};
  endfunction

  // Check the registers of an idle loader
  task automatic check_idle_registers();
    reg_check(REG_CTRL, {31'b0, ctrl_enable});
    reg_check(REG_STATUS, status_word(0, 4'h0, model.resident));
    reg_check(REG_ERROR, {28'b0, model.error_bits});
    reg_check(REG_TILES, {16'b0, 16'(model.tiles_done)});
  endtask

  // Streams

  // Figures of a stream window: the record's beats, the cycles from the last
  // beat of its first tile to that of its last, held beats and cycles with
  // no beat due in them, and the advance of the port position and of the
  // completions over the window
  typedef struct {
    int first;
    int last;
    int beats;
    longint cycles;
    int held;
    int empty;
    longint port_cycles;
    longint done_cycles;
  } stream_rate_t;

  // records of a stream in command order, with the cycle of each record's
  // last beat and the beats of later records taken by then
  dtl_tile_record stream [$];
  longint stream_last_beat [$];
  int stream_ahead [$];
  int stream_first_done;

  task automatic start_stream();
    wait_quiet();
    stream.delete();
    stream_last_beat.delete();
    stream_ahead.delete();
    stream_first_done = scheduler.done_count;
  endtask

  task automatic stream_load(int slot, dtl_tile_record record);
    load(slot, record);
    stream.push_back(record);
  endtask

  // Wait until the stream has drained, noting each record's last beat, which
  // was taken at the edge that ended the previous cycle
  task automatic wait_stream();
    int next;
    int ahead;
    while (!scheduler.idle() || !ds_idle()) begin
      @(cycle_event);
      next = stream_last_beat.size();
      if (next < stream.size() && memory.delivered[stream[next].id] == stream[next].extent()) begin
        ahead = 0;
        for (int n = next + 1; n < stream.size(); n++)
          ahead += memory.delivered[stream[n].id];
        stream_last_beat.push_back(cycle - 1);
        stream_ahead.push_back(ahead);
      end
    end
  endtask

  // Measure the tiles after the first of the window up to the last. First
  // reads run ahead of the rests, so a record's last beat moves with the
  // first reads of later records taken before it. Less those beats, it gives
  // the record's position at the port, which advances by exactly the
  // record's beats when every cycle carries a beat, and by one more for each
  // cycle without.
  function automatic stream_rate_t measure_stream(int first, int last);
    stream_rate_t rate;
    rate.first = first;
    rate.last = last;
    rate.beats = stream[last].extent();
    rate.cycles = stream_last_beat[last] - stream_last_beat[first];
    rate.held = dtl_axi_memory::count_between(memory.held_cycles, stream_last_beat[first], stream_last_beat[last]);
    rate.empty = dtl_axi_memory::count_between(memory.empty_cycles, stream_last_beat[first], stream_last_beat[last]);
    rate.port_cycles = (stream_last_beat[last] - stream_ahead[last]) - (stream_last_beat[first] - stream_ahead[first]);
    rate.done_cycles = scheduler.done_cycles[stream_first_done + last] - scheduler.done_cycles[stream_first_done + first];
    return rate;
  endfunction

  task automatic note_stream_rate(string name, stream_rate_t rate);
    int tiles;
    tiles = rate.last - rate.first;
    dtl_bench_log::note($sformatf("%s tiles %0d to %0d of the stream: %0d held beats, %0d cycles with no beat due, %0.3f beats a cycle",
                                  name, rate.first, rate.last, rate.held, rate.empty,
                                  real'(rate.cycles - rate.held - rate.empty) / real'(rate.cycles)));
    dtl_bench_log::note($sformatf("%s tile period %0.3f cycles between completions, %0.3f at the read port, for %0d beats a record",
                                  name, real'(rate.done_cycles) / real'(tiles), real'(rate.port_cycles) / real'(tiles),
                                  rate.beats));
  endtask

  // Hold a window to the read port's rate: no beat waits on axi_rready, every
  // cycle carries a beat, and the tiles complete as fast as they arrive
  task automatic check_stream_rate(string name, stream_rate_t rate);
    int tiles;
    longint error;
    tiles = rate.last - rate.first;
    foreach (memory.held_cycles[n])
      if (memory.held_cycles[n] > stream_last_beat[rate.first] && memory.held_cycles[n] <= stream_last_beat[rate.last])
        dtl_bench_log::fail($sformatf("%s tiles: axi_rready low under a beat in cycle %0d, %0d such cycles in steady state",
                                      name, memory.held_cycles[n], rate.held));
    if (rate.port_cycles != longint'(tiles * rate.beats))
      dtl_bench_log::fail($sformatf("%s records take %0d cycles at the read port over %0d tiles, expected %0d",
                                    name, rate.port_cycles, tiles, tiles * rate.beats));

    // Hold the mean to half a cycle, since first reads running ahead of the rests make single completions uneven.
    error = rate.done_cycles - longint'(tiles * rate.beats);
    if (2 * (error < 0 ? -error : error) >= tiles)
      dtl_bench_log::fail($sformatf("%s tiles complete every %0.3f cycles over %0d tiles, expected %0d",
                                    name, real'(rate.done_cycles) / real'(tiles), tiles, rate.beats));
  endtask

  // Runs

  // Measure sustained plane-mask throughput and print the figures
  task automatic run_workload();
    int tiles;
    int warm_up;
    int first;
    real mean;
    int latency;

    tiles = 48;
    warm_up = 8;
    watchdog_cycles = 4000;
    scheduler.wait_for_slot = 1'b0;
    auto_readback = 1'b0;
    reg_check(REG_ID, DTL_ID);

    dtl_bench_log::note($sformatf("phase 1: %0d plane-mask tiles back to back, memory latency %0d cycles",
                                  tiles, memory.latency));
    first = scheduler.done_count;
    for (int n = 0; n < tiles; n++)
      load(n % 4, new_record(FORMAT_MASK, $urandom_range(0, 3), dtl_tile_record::STYLE_RANDOM));
    wait_quiet();
    mean = real'(scheduler.done_cycles[first + tiles - 1] - scheduler.done_cycles[first + warm_up]) /
           real'(tiles - 1 - warm_up);
    dtl_bench_log::note($sformatf("mean of %0d intervals between completions: %0.3f cycles",
                                  tiles - 1 - warm_up, mean));

    dtl_bench_log::note("phase 2: final contents of all four slots");
    check_slots(4'hF);
    check_idle_registers();

    latency = 0;
    for (int lane = 0; lane < 4; lane++)
      if (ds[lane].max_latency > latency)
        latency = ds[lane].max_latency;
    $display("FIGURE plane_tile_cycles %0.3f", mean);
    $display("FIGURE lane_pixels %0d", LANE_PIXELS);
    $display("FIGURE ds_read_latency %0d", latency);
    if (mean > 256.0 / real'(LANE_PIXELS) + 1.0)
      dtl_bench_log::fail($sformatf("plane-mask tiles complete every %0.3f cycles, limit %0.3f",
                                    mean, 256.0 / real'(LANE_PIXELS) + 1.0));
  endtask

  // Load every format, with clamping at both ends and missing planes
  task automatic run_formats();
    int formats [$];
    int planes [$];
    int styles [$];

    watchdog_cycles = 9000;
    memory.rvalid_gap_percent = 10;
    memory.arready_drop_percent = 20;

    // format, PLANES and style of each tile
    formats = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 3, 3};
    planes = '{0, 1, 2, 3, 3, 2, 1, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    styles = '{0, 0, 3, 0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 0, 1, 2, 3, 5, 0, 3};

    dtl_bench_log::note($sformatf("phase 1: %0d tiles of all formats, each read back, with TILES read throughout",
                                  formats.size()));
    polling = 1'b1;
    fork
      poll_tiles();
    join_none
    for (int n = 0; n < formats.size(); n++)
      load(n % 4, new_record(2'(formats[n]), planes[n], styles[n]));
    wait_quiet();
    polling = 1'b0;
    while (!cfg.idle())
      @(cycle_event);

    dtl_bench_log::note($sformatf("pixels clamped low %0d (at -1 %0d), clamped high %0d (at 2^32 %0d), on missing planes %0d",
                                  model.clamped_low, model.just_below, model.clamped_high, model.just_above,
                                  model.missing_plane_pixels));
    if (model.just_below == 0 || model.just_above == 0 || model.missing_plane_pixels == 0)
      dtl_bench_log::fail("stimulus missed clamping or missing planes");
    check_idle_registers();

    // A small error in one step sum changes a depth only where the sum lies
    // just below a rounding step, so many tiles are needed to show it.
    dtl_bench_log::note("phase 2: plane-mask tiles with four planes and random slopes, each read back");
    memory.rvalid_gap_percent = 0;
    memory.arready_drop_percent = 0;
    for (int n = 0; n < 40; n++)
      load(n % 4, new_record(FORMAT_MASK, 3, dtl_tile_record::STYLE_RANDOM));
    wait_quiet();
    check_idle_registers();
  endtask

  // Read TILES until told to stop. A completion counts in the cycle of
  // ts_done_valid or in the next one, so each value must lie between the
  // completions before the cycle of the read and those up to it.
  task automatic poll_tiles();
    dtl_cfg_master::op_t op;
    int base;
    int low;
    int high;
    int reads;
    base = model.tiles_done - scheduler.done_count;
    reads = 0;
    while (polling) begin
      cfg_wait(cfg.post_read(REG_TILES), op);
      low = base + scheduler.done_by(op.taken_cycle - 1);
      high = base + scheduler.done_by(op.taken_cycle);
      if (op.resp != OKAY || op.rdata[31:16] != 16'h0 ||
          (op.rdata[15:0] != 16'(low) && op.rdata[15:0] != 16'(high)))
        dtl_bench_log::fail($sformatf("TILES read %0d in cycle %0d, expected %0d to %0d",
                                      op.rdata, op.taken_cycle, low, high));
      reads++;
    end
    dtl_bench_log::note($sformatf("%0d reads of TILES checked while tiles completed", reads));
  endtask

  // Load raw tiles back to back at the rate of the read port
  task automatic run_raw_back_to_back();
    int tiles;
    int first;
    real interval;
    real beats;
    stream_rate_t steady;

    tiles = 44;
    watchdog_cycles = 14000;
    dtl_bench_log::note($sformatf("phase 1: %0d raw tiles back to back, each read back", tiles));
    start_stream();
    first = scheduler.done_count;
    for (int n = 0; n < tiles; n++)
      stream_load(n % 4, new_record(FORMAT_RAW, 0, n % 2 == 0 ? dtl_tile_record::STYLE_RANDOM : dtl_tile_record::STYLE_CORNER));
    wait_stream();

    // Skip the first completion, which waits for the first header. Every
    // record then takes one cycle a beat, within 2% for the read-ahead.
    interval = real'(scheduler.done_cycles[first + tiles - 1] - scheduler.done_cycles[first + 1]) /
               real'(tiles - 2);
    beats = real'(4 + 256);
    dtl_bench_log::note($sformatf("raw tiles completed every %0.1f cycles, %0.0f beats a record", interval, beats));
    if (interval > 1.02 * beats || interval < 0.98 * beats)
      dtl_bench_log::fail($sformatf("raw tiles complete every %0.1f cycles, expected %0.0f within 2%%", interval, beats));

    // Hold the steady state to the read port's rate. The read-backs use only
    // the banks' read ports, which the loader never uses, so they leave the
    // rate alone. The drain gains only a few cycles a tile on the lag that
    // the first reads build up at the start, so the first 24 tiles and the
    // last two, which no later reads follow, are left out.
    steady = measure_stream(24, tiles - 3);
    note_stream_rate("raw", steady);
    check_stream_rate("raw", steady);
    check_idle_registers();
  endtask

  // Write on one lane in every cycle while tiles load
  task automatic run_ds_saturate();
    int stalls;
    int lane;

    watchdog_cycles = 12000;
    auto_readback = 1'b0;
    dtl_bench_log::note("phase 1: slot 0 loaded and read back");
    load(0, random_record(FORMAT_RESIDUAL8));
    check_slots(4'b0001);

    // Lane 0 holds back residual and raw tiles, then each other lane in turn
    // holds back plane-mask tiles with four planes. The lanes that still have
    // credits run dry in mid-tile while the held lane trickles.
    for (int round = 0; round < 5; round++) begin
      lane = round < 2 ? 0 : round - 1;
      if (round < 2) begin
        dtl_bench_log::note($sformatf("phase %0d: lane 0 writes slot 0 in every cycle while residual and raw tiles load",
                                      round + 2));
        load(1, random_record(round == 0 ? FORMAT_RESIDUAL8 : FORMAT_RAW));
        load(2, random_record(FORMAT_RESIDUAL16));
        load(3, random_record(round == 0 ? FORMAT_RAW : FORMAT_RESIDUAL8));
      end else begin
        dtl_bench_log::note($sformatf("phase %0d: lane %0d writes slot 0 in every cycle while plane-mask tiles with four planes load",
                                      round + 2, lane));
        for (int slot = 1; slot < 4; slot++)
          load(slot, new_record(FORMAT_MASK, 3, dtl_tile_record::STYLE_RANDOM));
      end

      // stream for 300 cycles, then in bursts until the tiles are in
      ds[lane].stream_slot = 2'd0;
      ds[lane].write_stream = 1'b1;
      stalls = 0;
      for (int n = 0; n < 300; n++) begin
        @(cycle_event);
        if (axi_rvalid && !axi_rready)
          stalls++;
      end
      while (!scheduler.idle()) begin
        ds[lane].write_stream = 1'b1;
        wait_cycles($urandom_range(1, 40));
        ds[lane].write_stream = 1'b0;
        wait_cycles($urandom_range(1, 4));
      end
      ds[lane].write_stream = 1'b0;
      dtl_bench_log::note($sformatf("%0d writes accepted on lane %0d; axi_rready held low in %0d cycles of the long stream",
                                    ds[lane].writes_accepted, lane, stalls));
      check_slots(4'hF);
    end
    check_idle_registers();
  endtask

  // Measure the payload rate of back-to-back residual 8-bit tiles
  task automatic run_residual_rate();
    int tiles;
    int first;
    longint start;
    longint stop;
    real rate;
    stream_rate_t steady;

    tiles = 40;
    watchdog_cycles = 5000;
    scheduler.wait_for_slot = 1'b0;
    auto_readback = 1'b0;
    dtl_bench_log::note($sformatf("phase 1: %0d residual 8-bit tiles back to back", tiles));
    start_stream();
    first = scheduler.done_count;
    for (int n = 0; n < tiles; n++)
      stream_load(n % 4, random_record(FORMAT_RESIDUAL8));
    wait_stream();

    // Count the payload beats taken between the completions of tiles 3 and
    // 13, while later commands still keep the read master busy.
    start = scheduler.done_cycles[first + 3];
    stop = scheduler.done_cycles[first + 13];
    rate = real'(dtl_axi_memory::count_between(memory.payload_cycles, start, stop)) / real'(stop - start);
    dtl_bench_log::note($sformatf("payload beats per cycle over cycles %0d to %0d: %0.3f", start, stop, rate));
    dtl_bench_log::note($sformatf("cycles with axi_rready low under a beat %0d, with no beat due %0d",
                                  dtl_axi_memory::count_between(memory.held_cycles, start, stop),
                                  dtl_axi_memory::count_between(memory.empty_cycles, start, stop)));
    dtl_bench_log::note($sformatf("longest wait from the last header beat to the rest read: %0d cycles",
                                  memory.longest_rest_wait()));
    if (rate < 0.9)
      dtl_bench_log::fail($sformatf("payload rate %0.3f beats per cycle, below 0.9", rate));

    // Hold the steady state to the read port's rate, leaving out three
    // rounds of the slots while the drain catches up with the port, and the
    // last two tiles, which no later reads follow.
    steady = measure_stream(12, tiles - 3);
    note_stream_rate("residual 8-bit", steady);
    check_stream_rate("residual 8-bit", steady);

    dtl_bench_log::note("phase 2: final contents of all four slots");
    check_slots(4'hF);
    check_idle_registers();
  endtask

  // Stream residual 8-bit, residual 16-bit and raw tiles back to back, slots
  // in turn, and hold each format to the read port's rate
  task automatic run_stream_rate();
    bit [1:0] formats [3];
    int counts [3];
    string names [3];
    stream_rate_t steady [3];
    int start;

    formats = '{FORMAT_RESIDUAL8, FORMAT_RESIDUAL16, FORMAT_RAW};
    counts = '{40, 40, 30};
    names = '{"residual 8-bit", "residual 16-bit", "raw"};
    watchdog_cycles = cycle + 18000;

    // memory of the throughput figures, no depth/stencil traffic
    memory.latency = 32;
    memory.rvalid_gap_percent = 0;
    memory.arready_drop_percent = 0;
    scheduler.wait_for_slot = 1'b0;
    auto_readback = 1'b0;
    reg_write(REG_CTRL, 32'h1);

    dtl_bench_log::note($sformatf("phase 1: %0d residual 8-bit, %0d residual 16-bit and %0d raw tiles back to back",
                                  counts[0], counts[1], counts[2]));
    start_stream();
    foreach (formats[f])
      for (int n = 0; n < counts[f]; n++)
        stream_load(stream.size() % 4, random_record(formats[f]));
    wait_stream();

    // Leave out three rounds of the slots at the start of each format, while
    // the drain settles after the change, and its last two tiles. Print every
    // format before judging any.
    start = 0;
    foreach (formats[f]) begin
      steady[f] = measure_stream(start + 12, start + counts[f] - 3);
      note_stream_rate(names[f], steady[f]);
      start += counts[f];
    end
    foreach (formats[f])
      check_stream_rate(names[f], steady[f]);

    dtl_bench_log::note("phase 2: final contents of all four slots");
    check_slots(4'hF);
    check_idle_registers();
  endtask

  // Load records next to 4 KB boundaries
  task automatic run_boundary();
    bit [27:0] page;
    int formats [4];
    int raw_offsets [4];
    int slot;
    longint accepted;

    watchdog_cycles = 12000;
    memory.rvalid_gap_percent = 5;
    memory.arready_drop_percent = 20;
    formats = '{0, 1, 2, 0};
    raw_offsets = '{0, 100, 230, 250};
    page = 28'h0020000;
    slot = 0;

    dtl_bench_log::note("phase 1: records at every 16-byte offset of the last 320 bytes of a 4 KB page");
    for (int k = 0; k < 20; k++) begin
      load(slot, new_record(2'(formats[k % 4]), formats[k % 4] == 0 ? $urandom_range(0, 3) : 0,
                            dtl_tile_record::STYLE_RANDOM, (page + 28'(2 * k)) * 256 + 28'(236 + k)));
      slot = (slot + 1) % 4;
    end
    wait_quiet();

    dtl_bench_log::note("phase 2: raw records whose rest crosses a 4 KB boundary");
    for (int m = 0; m < 4; m++) begin
      load(slot, new_record(FORMAT_RAW, 0, dtl_tile_record::STYLE_RANDOM,
                            (page + 28'(48 + 2 * m)) * 256 + 28'(raw_offsets[m])));
      slot = (slot + 1) % 4;
    end
    wait_quiet();
    check_idle_registers();

    // The rest of a tile becomes due when its header is parsed. Start a first
    // read that is split at a page end in each cycle around that point, with
    // the memory timing fixed.
    dtl_bench_log::note("phase 3: a first read split at a 4 KB boundary, started in each cycle around the header of a residual tile");
    memory.rvalid_gap_percent = 0;
    memory.arready_drop_percent = 0;
    for (int offset = 0; offset < 16; offset++) begin
      load(0, new_record(FORMAT_RESIDUAL8, 0, dtl_tile_record::STYLE_RANDOM));
      wait_accepted(accepted);
      load(1, new_record(FORMAT_MASK, 3, dtl_tile_record::STYLE_RANDOM, (page + 28'(64 + 2 * offset)) * 256 + 28'(246)),
           0, accepted + memory.latency + offset);
      wait_quiet();
    end
    check_idle_registers();
  endtask

  // Inject faults on header and payload beats, and load malformed headers
  task automatic run_errors();
    dtl_tile_record record;
    bit [3:0] old_slots;
    bit [27:0] fault_beat;

    watchdog_cycles = 6000;
    memory.arready_drop_percent = 10;

    dtl_bench_log::note("phase 1: good tiles in all four slots");
    for (int slot = 0; slot < 4; slot++)
      load(slot, random_record(2'(slot)));
    wait_quiet();

    dtl_bench_log::note("phase 2: SLVERR on a header beat, bad MAGIC, SLVERR on a payload beat, reserved bit");
    record = random_record(FORMAT_RESIDUAL8);
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    memory.inject(record.addr + 2, dtl_axi_memory::FAULT_SLVERR);
    load(0, record);

    record = random_record(FORMAT_RAW);
    record.magic = 16'hD71F;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(1, record, 20);

    record = random_record(FORMAT_RESIDUAL16);
    record.expect_error = 1'b1;
    memory.inject(record.addr + 4 + 40, dtl_axi_memory::FAULT_SLVERR);
    load(2, record);

    record = random_record(FORMAT_MASK);
    record.reserved_set[77] = 1'b1;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(3, record, 20);
    wait_quiet();

    // check that aborted tiles left the old tiles in their slots
    old_slots = 4'b1011;
    check_slots(old_slots);

    dtl_bench_log::note("phase 3: ERROR bits and write-1-to-clear");
    reg_check(REG_ERROR, 32'hF);
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, 32'hF);
    reg_write(REG_ERROR, 32'hF, 4'h0);
    reg_check(REG_ERROR, 32'hF);
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'hE);
    reg_write(REG_ERROR, 32'hFFFFFF02, 4'b0001);
    reg_check(REG_ERROR, 32'hC);
    reg_write(REG_ERROR, 32'h0F, 4'b1110);
    reg_check(REG_ERROR, 32'hC);
    reg_write(REG_ERROR, 32'hF);
    reg_check(REG_ERROR, 32'h0);

    dtl_bench_log::note("phase 4: wrong rlast on a header beat, PLANES with a residual format, dropped and early rlast on payload beats");
    record = random_record(FORMAT_MASK);
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    memory.inject(record.addr + 1, dtl_axi_memory::FAULT_RLAST);
    load(0, record);

    record = new_record(FORMAT_RESIDUAL16, 1, dtl_tile_record::STYLE_RANDOM);
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(1, record, 20);

    record = random_record(FORMAT_RESIDUAL8);
    record.expect_error = 1'b1;
    memory.inject(record.addr + 19, dtl_axi_memory::FAULT_RLAST);
    load(2, record);

    record = random_record(FORMAT_MASK);
    record.reserved_set[9] = 1'b1;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(3, record, 20);

    record = random_record(FORMAT_RAW);
    record.expect_error = 1'b1;
    memory.inject(record.addr + 4 + 150, dtl_axi_memory::FAULT_RLAST);
    load(0, record);

    record = random_record(FORMAT_RESIDUAL8);
    record.expect_error = 1'b1;
    memory.inject(record.addr + 4, dtl_axi_memory::FAULT_SLVERR);
    load(1, record);
    wait_quiet();
    check_slots(4'b1000);
    reg_check(REG_ERROR, 32'hF);
    reg_check(REG_STATUS, status_word(0, 4'h0, 4'h0));
    reg_write(REG_ERROR, 32'hF);

    dtl_bench_log::note("phase 5: good tiles load after the errors");
    for (int slot = 0; slot < 4; slot++)
      load(slot, random_record(2'(3 - slot)));
    wait_quiet();
    check_idle_registers();

    dtl_bench_log::note("phase 6: write of 1 to ERROR swept across an error completion of the same slot");
    memory.arready_drop_percent = 0;
    sweep_error_clear(2);
    check_idle_registers();

    dtl_bench_log::note("phase 7: depth/stencil writes hold every lane after a payload error, and a good tile follows");
    record = random_record(FORMAT_RAW);
    record.expect_error = 1'b1;
    fault_beat = record.addr + 4 + 40;
    memory.inject(fault_beat, dtl_axi_memory::FAULT_SLVERR);
    load(1, record);
    while (memory.fault.exists(fault_beat))
      @(cycle_event);

    // Hold the loaders while they expand words flagged with the error, and
    // stop well before the end of the tile, so that the tile ends unheld.
    wait_cycles(24);
    for (int lane = 0; lane < 4; lane++) begin
      ds[lane].stream_slot = 2'd0;
      ds[lane].write_stream = 1'b1;
    end
    wait_cycles(32);
    for (int lane = 0; lane < 4; lane++)
      ds[lane].write_stream = 1'b0;
    wait_quiet();
    load(1, random_record(FORMAT_MASK));
    wait_quiet();
    check_idle_registers();
  endtask

  // Place the write of a slot's ERROR bit at each offset from the error
  // completion of a tile in that slot, with a read of ERROR taken at the
  // edge that performs the write. A bit that the read beside the write
  // still shows clear was set at or after that edge, so it must stay set.
  task automatic sweep_error_clear(int slot);
    dtl_cfg_master::op_t write_op;
    dtl_cfg_master::op_t read_op;
    bit [31:0] value;
    longint accepted;
    longint delay;
    longint start;
    longint write_cycle;
    longint done;
    int edge_parity;
    int write_id;
    int read_id;
    bit bit_beside;
    bit bit_after;

    // measure the delay from acceptance to completion
    load(slot, aborted_record(), 20);
    wait_accepted(accepted);
    wait_quiet();
    delay = scheduler.done_cycles[$] - accepted;
    reg_write(REG_ERROR, 32'(1) << slot);
    dtl_bench_log::note($sformatf("aborted tile completes %0d cycles after acceptance", delay));

    for (int offset = -4; offset < 4; offset++) begin
      // accept the command in the cycle that puts the write at the offset
      edge_parity = int'((cfg_phase ? cycle : cycle + 1) % 2);
      start = cycle + 2;
      if ((start + delay + offset) % 2 != edge_parity)
        start++;
      load(slot, aborted_record(), 20, start);
      wait_accepted(accepted);

      // post the write four cycles ahead of the edge that performs it
      wait_until(accepted + delay + offset - 4);
      write_id = cfg.post_write(REG_ERROR, 32'(1) << slot, 4'hF);
      read_id = cfg.post_read(REG_ERROR, write_id);
      cfg_wait(write_id, write_op);
      cfg_wait(read_id, read_op);
      wait_quiet();
      reg_read(REG_ERROR, value);
      done = scheduler.done_cycles[$];
      write_cycle = read_op.taken_cycle;
      bit_beside = read_op.rdata[slot];
      bit_after = value[slot];
      dtl_bench_log::note($sformatf("write performed at the end of cycle %0d, error completion in cycle %0d: ERROR bit %0d reads %0d beside the write, %0d after it",
                                    write_cycle, done, slot, bit_beside, bit_after));

      // check the write, the set and the outcome
      if (write_op.resp != OKAY || read_op.resp != OKAY)
        dtl_bench_log::fail("write or read of ERROR failed");
      if (read_op.sent_edge != write_op.sent_edge + 1)
        dtl_bench_log::fail($sformatf("read of ERROR taken at cfg_clk edge %0d, the write performed at edge %0d",
                                      read_op.sent_edge, write_op.sent_edge + 1));
      if (write_cycle < done && bit_beside)
        dtl_bench_log::fail($sformatf("ERROR bit %0d set in cycle %0d, before its tile completed", slot, write_cycle));
      if (write_cycle > done && !bit_beside)
        dtl_bench_log::fail($sformatf("ERROR bit %0d still clear in cycle %0d, after its tile completed", slot, write_cycle));
      if (!bit_beside && !bit_after)
        dtl_bench_log::fail($sformatf("ERROR bit %0d lost: clear beside the write performed at the end of cycle %0d and after it, with the error completion in cycle %0d",
                                      slot, write_cycle, done));
      if (bit_beside && bit_after && write_cycle >= done + 2)
        dtl_bench_log::fail($sformatf("write of 1 to ERROR did not clear bit %0d", slot));

      // clear the bit for the next offset
      model.error_bits[slot] = bit_after;
      if (bit_after)
        reg_write(REG_ERROR, 32'(1) << slot);
    end
  endtask

  // Start tiles loading, depth/stencil traffic on slot 0, and register
  // reads that run until the reset takes hold
  task automatic start_traffic(bit register_reads);
    for (int slot = 1; slot < 4; slot++)
      load(slot, random_record(2'(slot)));
    start_random_traffic(40, 4'b0001);
    if (register_reads)
      fork
        read_status_until_reset(core_flushes);
      join_none
    wait_cycles(60);
  endtask

  task automatic read_status_until_reset(int flushes);
    dtl_cfg_master::op_t op;
    while (core_flushes == flushes) begin
      cfg_wait(cfg.post_read(REG_STATUS), op);
      if (!op.lost && op.resp != OKAY)
        dtl_bench_log::fail("read of STATUS failed");
    end
  endtask

  // Check an access in the first ready cycle of each port after a core
  // reset, then full operation
  task automatic check_after_core_reset();
    dtl_cfg_master::op_t op;
    int ctrl_read;
    dtl_tile_record record;

    wait_reset_taken(1'b1);
    stop_random_traffic();
    record = random_record(FORMAT_MASK);
    load(1, record);
    ds[0].read(0, 6'd0, 1'b0);
    ctrl_read = cfg.post_read(REG_CTRL);
    wait_core_up();

    // check the accesses in the first cycle with ready
    cfg_wait(ctrl_read, op);
    if (op.lost || op.resp != OKAY || op.rdata != 32'h1)
      dtl_bench_log::fail($sformatf("CTRL after core reset: lost %0d, response %0d, data 0x%08h", op.lost, op.resp, op.rdata));
    if (op.taken_cycle != cfg_up_cycle)
      dtl_bench_log::fail($sformatf("CTRL read taken in cycle %0d, first cycle with cfg_arready %0d", op.taken_cycle, cfg_up_cycle));
    while (!ds[0].idle())
      @(cycle_event);
    if (ds[0].last_accept_cycle != ds_up_cycle)
      dtl_bench_log::fail($sformatf("depth/stencil read taken in cycle %0d, first ready cycle %0d", ds[0].last_accept_cycle, ds_up_cycle));
    if (scheduler.last_accept_cycle != core_up_cycle)
      dtl_bench_log::fail($sformatf("command taken in cycle %0d, first ready cycle %0d", scheduler.last_accept_cycle, core_up_cycle));
    dtl_bench_log::note($sformatf("first accesses taken in cycles %0d (command), %0d (depth/stencil), %0d (cfg)",
                                  core_up_cycle, ds_up_cycle, cfg_up_cycle));
    wait_quiet();
    check_idle_registers();

    dtl_bench_log::note("full operation after the reset");
    for (int slot = 0; slot < 4; slot++)
      if (slot != 1)
        load(slot, random_record(2'($urandom_range(0, 2))));
    wait_quiet();
    check_idle_registers();
  endtask

  // Apply the core reset alone in mid-traffic, in the cycle of a handshake
  task automatic run_core_reset();
    dtl_tile_record record;

    watchdog_cycles = 6000;
    dtl_bench_log::note("phase 1: tiles in all slots, one with an error, so that the reset has state to clear");
    for (int slot = 0; slot < 4; slot++)
      load(slot, random_record(FORMAT_MASK));
    record = random_record(FORMAT_MASK);
    record.magic = 16'h0000;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(3, record, 20);
    load(3, random_record(FORMAT_RESIDUAL8));
    wait_quiet();

    // the second command can still be accepted before the top falls quiet
    dtl_bench_log::note("phase 2: core reset of 5 cycles in the cycle of a command handshake, a second command behind it");
    start_traffic(1'b1);
    scheduler.wait_for_slot = 1'b0;
    arm_reset(TRIGGER_TS, 1'b1, 5);
    load(0, random_record(FORMAT_RESIDUAL8));
    load(0, random_record(FORMAT_MASK));
    check_after_core_reset();
    scheduler.wait_for_slot = 1'b1;

    dtl_bench_log::note("phase 3: core reset of 6 cycles in the cycle of a depth/stencil handshake");
    start_traffic(1'b1);
    arm_reset(TRIGGER_DS, 1'b1, 6);
    check_after_core_reset();

    // a write of CTRL = 0 taken at the reset edge must not survive it
    dtl_bench_log::note("phase 4: core reset of 7 cycles in the cycle of a cfg write and read");
    start_traffic(1'b0);
    arm_reset(TRIGGER_CFG, 1'b1, 7);
    void'(cfg.post_write(REG_CTRL, 32'h0, 4'hF));
    void'(cfg.post_read(REG_STATUS));
    check_after_core_reset();
  endtask

  // Apply the cfg reset alone in mid-traffic
  task automatic run_cfg_reset();
    dtl_cfg_master::op_t op;
    int ctrl_read;
    dtl_tile_record record;
    dtl_tile_record queued;

    watchdog_cycles = 6000;
    dtl_bench_log::note("phase 1: tiles in all slots, one with an error");
    for (int slot = 0; slot < 4; slot++)
      load(slot, random_record(FORMAT_MASK));
    record = random_record(FORMAT_MASK);
    record.magic = 16'hFFFF;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(3, record, 20);
    load(3, random_record(FORMAT_RESIDUAL16));
    wait_quiet();
    check_idle_registers();

    for (int round = 0; round < 2; round++) begin
      dtl_bench_log::note($sformatf("phase %0d: raw tiles loading, CTRL.ENABLE 0 with a command queued", round + 2));
      for (int slot = 0; slot < 3; slot++)
        load(slot, random_record(FORMAT_RAW));
      wait_cycles(20);
      reg_write(REG_CTRL, 32'h0);
      queued = random_record(FORMAT_RESIDUAL8);
      load(3, queued);
      wait_cycles(10);
      reg_check(REG_STATUS, status_word(1, 4'b0111, 4'b0000));

      if (round == 0) begin
        dtl_bench_log::note("phase 2: cfg reset of 5 cycles in the middle of a read");
        arm_reset(TRIGGER_CFG, 1'b0, 5);
        void'(cfg.post_read(REG_TILES));
      end else begin
        // start in the core cycle after the handshake, for the other cfg_clk phase
        dtl_bench_log::note("phase 3: cfg reset of 6 cycles in the middle of a write");
        arm_reset(TRIGGER_CFG, 1'b0, 6, 1);
        void'(cfg.post_write(REG_CTRL, 32'h1, 4'hF, 3));
      end
      wait_reset_taken(1'b0);
      ctrl_read = cfg.post_read(REG_CTRL);
      cfg_wait(ctrl_read, op);
      if (op.lost || op.resp != OKAY || op.rdata != 32'h1)
        dtl_bench_log::fail($sformatf("CTRL after cfg reset: lost %0d, response %0d, data 0x%08h", op.lost, op.resp, op.rdata));
      if (op.taken_cycle != cfg_up_cycle)
        dtl_bench_log::fail($sformatf("CTRL read taken in cycle %0d, first cycle with cfg_arready %0d", op.taken_cycle, cfg_up_cycle));
      if (memory.first_read_cycle.exists(queued.id) && memory.first_read_cycle[queued.id] < cfg_low_cycle)
        dtl_bench_log::fail("command dispatched while CTRL.ENABLE was 0");
      dtl_bench_log::note($sformatf("CTRL read back as 1 in the first cfg cycle after the reset (cycle %0d)", cfg_up_cycle));

      // let the tiles complete, and check the kept registers
      wait_quiet();
      check_idle_registers();
    end
  endtask

  // Check every register and field
  task automatic run_registers();
    bit [7:0] bad_reads [$];
    bit [7:0] bad_writes [$];
    int leads [4];
    int write_id;
    int second_id;
    int read_id;
    longint write_edge;
    dtl_cfg_master::op_t op;
    dtl_tile_record record;
    int ar_before;
    int done_before;

    watchdog_cycles = 5000;
    dtl_bench_log::note("phase 1: reset values");
    reg_check(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_TILES, 32'h0);
    reg_check(REG_ID, DTL_ID);

    dtl_bench_log::note("phase 2: CTRL byte strobes and unlisted bits");
    reg_write(REG_CTRL, 32'h0, 4'b1110);
    reg_check(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0, 4'b0000);
    reg_check(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'hFFFFFFFE, 4'b0001);
    reg_check(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFFFFFF);
    reg_check(REG_CTRL, 32'h1);

    dtl_bench_log::note("phase 3: SLVERR and DECERR, with nothing changed and failed reads returning 0");
    reg_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR);
    reg_write(REG_TILES, 32'hFFFFFFFF, 4'hF, SLVERR);
    reg_write(REG_ID, 32'h0, 4'hF, SLVERR);
    bad_writes = '{8'h01, 8'h02, 8'h03, 8'h09, 8'h0B, 8'h0F};
    foreach (bad_writes[n])
      reg_write(bad_writes[n], 32'h0, 4'hF, SLVERR);
    bad_reads = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h0F};
    foreach (bad_reads[n])
      reg_check(bad_reads[n], 32'h0, SLVERR);

    // above 0x10 the decode error wins over alignment
    bad_writes = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h20, 8'h80, 8'hFC, 8'hFF};
    foreach (bad_writes[n])
      reg_write(bad_writes[n], 32'h0, 4'hF, DECERR);
    foreach (bad_writes[n])
      reg_check(bad_writes[n], 32'h0, DECERR);
    check_idle_registers();
    reg_check(REG_ID, DTL_ID);

    // take the read address at the edge that performs the write
    dtl_bench_log::note("phase 4: read and write of CTRL in the same cfg cycle");
    for (int value = 0; value < 2; value++) begin
      write_id = cfg.post_write(REG_CTRL, 32'(value), 4'hF);
      read_id = cfg.post_read(REG_CTRL, write_id);
      cfg_wait(write_id, op);
      if (op.resp != OKAY)
        dtl_bench_log::fail("write of CTRL failed");
      write_edge = op.sent_edge + 1;
      cfg_wait(read_id, op);
      if (op.sent_edge != write_edge)
        dtl_bench_log::fail($sformatf("read of CTRL taken at cfg_clk edge %0d, the write performed at edge %0d",
                                      op.sent_edge, write_edge));
      if (op.rdata != 32'(1 - value))
        dtl_bench_log::fail($sformatf("read beside a write of CTRL returned 0x%08h, expected the old value %0d",
                                      op.rdata, 1 - value));
      ctrl_enable = value[0];
      reg_check(REG_CTRL, 32'(value));
    end

    dtl_bench_log::note("phase 5: write address and write data taken apart");
    leads = '{3, -3, 1, -1};
    foreach (leads[n]) begin
      write_id = cfg.post_write(REG_CTRL, 32'(n % 2), 4'hF, leads[n]);
      cfg_wait(write_id, op);
      if (op.resp != OKAY)
        dtl_bench_log::fail("split write of CTRL failed");
      ctrl_enable = n[0];
      reg_check(REG_CTRL, 32'(n % 2));
    end

    dtl_bench_log::note("phase 6: responses held by bready and rready");
    reg_write(REG_CTRL, 32'h1);
    cfg.bready_hold = 1'b1;
    write_id = cfg.post_write(REG_CTRL, 32'h0, 4'hF);
    second_id = cfg.post_write(REG_CTRL, 32'h1, 4'hF);
    wait_cycles(16);
    if (cfg.finished.exists(write_id) || cfg.finished.exists(second_id) || cfg.write_wait.size() != 2)
      dtl_bench_log::fail("write responses or buffers not as expected while bready is low");
    if (cfg_awready || cfg_wready)
      dtl_bench_log::fail("cfg_awready or cfg_wready high with both buffers full and a response waiting");

    // the first write is done, the second waits behind its response
    reg_check(REG_CTRL, 32'h0);
    cfg.bready_hold = 1'b0;
    cfg_wait(write_id, op);
    cfg_wait(second_id, op);
    if (op.resp != OKAY)
      dtl_bench_log::fail("held write failed");
    reg_check(REG_CTRL, 32'h1);

    // a second read address waits behind a held read response
    cfg.rready_hold = 1'b1;
    read_id = cfg.post_read(REG_ID);
    second_id = cfg.post_read(REG_CTRL);
    wait_cycles(16);
    if (cfg.finished.exists(read_id) || cfg.finished.exists(second_id) || cfg.read_wait.size() != 1)
      dtl_bench_log::fail("second read address taken while a read response waits");
    cfg.rready_hold = 1'b0;
    cfg_wait(read_id, op);
    if (op.rdata != DTL_ID)
      dtl_bench_log::fail("held read of ID returned the wrong value");
    cfg_wait(second_id, op);
    if (op.rdata != 32'h1)
      dtl_bench_log::fail("read of CTRL behind a held read returned the wrong value");

    dtl_bench_log::note("phase 7: CTRL.ENABLE 0 holds queued commands; QUEUED and a full queue");
    scheduler.wait_for_slot = 1'b0;
    reg_write(REG_CTRL, 32'h0);
    ar_before = memory.ar_count;
    done_before = scheduler.done_count;
    for (int slot = 0; slot < 4; slot++)
      load(slot, random_record(FORMAT_MASK));
    wait_cycles(40);
    if (memory.ar_count != ar_before || scheduler.done_count != done_before || ts_cmd_ready)
      dtl_bench_log::fail("commands dispatched, or the queue not full, with CTRL.ENABLE 0");
    reg_check(REG_STATUS, status_word(4, 4'h0, 4'h0));

    dtl_bench_log::note("phase 8: LOADING while the memory holds off the reads");
    memory.frozen = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(20);
    reg_check(REG_STATUS, status_word(0, 4'hF, 4'h0));
    memory.frozen = 1'b0;
    wait_quiet();
    check_idle_registers();

    dtl_bench_log::note("phase 9: a tile in flight completes with CTRL.ENABLE 0");
    load(0, random_record(FORMAT_RAW));
    wait_cycles(30);
    reg_write(REG_CTRL, 32'h0);
    record = random_record(FORMAT_MASK);
    load(1, record);
    wait_tiles_done(scheduler.done_count + 1);
    wait_cycles(20);
    if (memory.first_read_cycle.exists(record.id))
      dtl_bench_log::fail("command dispatched with CTRL.ENABLE 0");
    reg_check(REG_STATUS, status_word(1, 4'h0, 4'b1101));
    reg_write(REG_CTRL, 32'h1);
    wait_quiet();

    dtl_bench_log::note("phase 10: ERROR and TILES after an aborted tile");
    record = random_record(FORMAT_MASK);
    record.magic = 16'h1ED7;
    record.expect_abort = 1'b1;
    record.expect_error = 1'b1;
    load(2, record, 20);
    wait_quiet();
    check_idle_registers();
    reg_write(REG_ERROR, 32'h4);
    check_idle_registers();

    dtl_bench_log::note("phase 11: TILES across two carries into bit 8, completed in an even and in an odd cycle");
    check_tile_carries();
  endtask

  // Count aborted tiles up to 512, and read TILES after each carry into bit
  // 8. The register is read on one cfg_clk phase only, so the tile that
  // carries completes once in an even and once in an odd cycle.
  task automatic check_tile_carries();
    longint accepted;
    longint delay;
    longint start;
    int parity;

    watchdog_cycles = cycle + 16000;
    load(0, aborted_record(), 20);
    wait_accepted(accepted);
    wait_quiet();
    delay = scheduler.done_cycles[$] - accepted;

    for (int carry = 1; carry <= 2; carry++) begin
      // run up to one tile short of the carry
      for (int n = model.tiles_done; n < 256 * carry - 1; n++)
        load(n % 4, aborted_record(), 20);
      wait_quiet();

      // accept the last command so that its completion falls on the chosen parity
      parity = carry % 2;
      start = cycle + 2;
      if ((start + delay) % 2 != parity)
        start++;
      load(0, aborted_record(), 20, start);
      wait_quiet();
      if (scheduler.done_cycles[$] % 2 != parity)
        dtl_bench_log::fail($sformatf("tile %0d completed in cycle %0d, planned for cycle %0d",
                                      model.tiles_done, scheduler.done_cycles[$], start + delay));
      dtl_bench_log::note($sformatf("tile %0d completed in cycle %0d", model.tiles_done, scheduler.done_cycles[$]));
      check_idle_registers();
    end
  endtask

  // Check the slot lifecycle and the command queue
  task automatic run_slots();
    dtl_tile_record first;
    dtl_tile_record blocked;
    longint first_done;
    int accepted_before;
    longint full_cycle;

    watchdog_cycles = 6000;
    scheduler.wait_for_slot = 1'b0;

    dtl_bench_log::note("phase 1: queue of four fills with CTRL.ENABLE 0, and ts_cmd_ready falls");
    reg_write(REG_CTRL, 32'h0);
    accepted_before = scheduler.accepted_count;
    for (int n = 0; n < 5; n++)
      load(n % 4, random_record(FORMAT_MASK));
    full_cycle = -1;
    for (int n = 0; n < 40; n++) begin
      @(cycle_event);
      if (full_cycle < 0 && scheduler.accepted_count - accepted_before == 4)
        full_cycle = cycle;
      if (full_cycle < 0 && !ts_cmd_ready)
        dtl_bench_log::fail("ts_cmd_ready low with room in the queue");
      if (full_cycle >= 0 && ts_cmd_ready)
        dtl_bench_log::fail("ts_cmd_ready high with four commands queued");
    end
    reg_check(REG_STATUS, status_word(4, 4'h0, 4'h0));
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(10);
    reg_check(REG_STATUS, status_word(1, 4'hF, 4'h0));
    wait_quiet();

    dtl_bench_log::note("phase 2: a command for a loading slot waits at the head and blocks the queue");
    first = random_record(FORMAT_RAW);
    load(0, first);
    load(0, random_record(FORMAT_MASK));
    blocked = random_record(FORMAT_MASK);
    load(1, blocked);
    wait_quiet();
    first_done = -1;
    foreach (scheduler.done_cycles[n])
      if (first_done < 0 && scheduler.done_cycles[n] > memory.first_read_cycle[first.id])
        first_done = scheduler.done_cycles[n];
    if (memory.first_read_cycle[blocked.id] <= first_done)
      dtl_bench_log::fail($sformatf("command behind a blocked head read in cycle %0d, before the load completed in cycle %0d",
                                    memory.first_read_cycle[blocked.id], first_done));

    dtl_bench_log::note("phase 3: commands for resident slots, and two commands for one slot");
    load(2, random_record(FORMAT_RESIDUAL8));
    load(3, random_record(FORMAT_MASK));
    load(3, random_record(FORMAT_RESIDUAL16));
    load(2, random_record(FORMAT_MASK));
    wait_quiet();

    dtl_bench_log::note("phase 4: random commands pushed as fast as the queue takes them");
    for (int n = 0; n < 12; n++)
      load($urandom_range(0, 3), random_record(2'($urandom_range(0, 1))));
    wait_quiet();
    check_slots(4'hF);
    check_idle_registers();

    dtl_bench_log::note("phase 5: a second command for a slot accepted before, in and after the cycle of the first completion");
    sweep_replacement(1);
    check_slots(4'b0010);
    check_idle_registers();
  endtask

  // Accept a second command for a slot at each offset from the completion
  // of the first, while the scheduler checks the resident bit in every
  // cycle. Automatic read-back is off, because a read of the first tile
  // would hold back the second command.
  task automatic sweep_replacement(int slot);
    longint accepted;
    longint second;
    longint delay;

    auto_readback = 1'b0;
    load(slot, random_record(FORMAT_MASK));
    wait_accepted(accepted);
    wait_quiet();
    delay = scheduler.done_cycles[$] - accepted;
    dtl_bench_log::note($sformatf("plane-mask tile completes %0d cycles after acceptance", delay));

    for (int offset = -3; offset < 3; offset++) begin
      load(slot, random_record(FORMAT_MASK));
      wait_accepted(accepted);
      load(slot, random_record(FORMAT_MASK), 0, accepted + delay + offset);
      wait_accepted(second);
      wait_quiet();
      dtl_bench_log::note($sformatf("second command accepted in cycle %0d, first completion in cycle %0d",
                                    second, scheduler.done_cycles[$ - 1]));
    end
    auto_readback = 1'b1;
  endtask

  // Check the depth/stencil port with read after write, masks and every quad
  task automatic run_ds_port();
    bit [5:0] quad;
    int slot;

    watchdog_cycles = 5000;
    dtl_bench_log::note("phase 1: all four slots loaded and read back");
    for (int n = 0; n < 4; n++)
      load(n, random_record(2'(n)));
    wait_quiet();

    dtl_bench_log::note("phase 2: read of a quad in the cycle after a write to it");
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < 32; n++) begin
        slot = $urandom_range(0, 3);
        quad = 6'($urandom);
        ds[lane].write(slot, quad, {$urandom, $urandom, $urandom, $urandom}, 4'($urandom));
        ds[lane].read(slot, quad);
      end
    wait_quiet();

    dtl_bench_log::note("phase 3: masked write and read of every quad of every slot");
    for (int lane = 0; lane < 4; lane++)
      for (int s = 0; s < 4; s++)
        for (int q = 0; q < 64; q++) begin
          ds[lane].write(s, 6'(q), {$urandom, $urandom, $urandom, $urandom}, 4'(q + s));
          ds[lane].read(s, 6'(q));
        end
    wait_quiet();

    dtl_bench_log::note("phase 4: reads in every cycle on all four lanes");
    check_slots(4'hF);

    dtl_bench_log::note("phase 5: random traffic on slots 0 to 2 while slot 3 reloads");
    start_random_traffic(70, 4'b0111);
    load(3, random_record(FORMAT_RESIDUAL16));
    load(3, random_record(FORMAT_MASK));
    wait_tiles_done(scheduler.done_count + 2);
    stop_random_traffic();
    check_slots(4'hF);
    check_idle_registers();
  endtask

  // Run selection

  // Several tests can share a run, named with commas, since sign-off allows
  // twelve runs. The first one starts from the power-up reset, and the
  // others follow once all is quiet. Most tests set their watchdogs from the
  // start of the run, so only those that set them from their own start can
  // follow another.
  initial begin : run
    string list;
    string tests [$];
    int start;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    start = 0;
    for (int n = 0; n <= list.len(); n++)
      if (n == list.len() || list[n] == ",") begin
        tests.push_back(list.substr(start, n - 1));
        start = n + 1;
      end
    dtl_bench_log::run_name = tests[0];

    // wait for the power-up reset
    wait_core_up();
    dtl_bench_log::note("out of reset");

    foreach (tests[n]) begin
      dtl_bench_log::run_name = tests[n];
      if (n > 0) begin
        wait_quiet();
        dtl_bench_log::note("next test of the run");
      end
      case (tests[n])
        "workload": run_workload();
        "formats": run_formats();
        "raw_back_to_back": run_raw_back_to_back();
        "ds_saturate": run_ds_saturate();
        "residual_rate": run_residual_rate();
        "stream_rate": run_stream_rate();
        "boundary": run_boundary();
        "errors": run_errors();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "registers": run_registers();
        "slots": run_slots();
        "ds_port": run_ds_port();
        default: dtl_bench_log::fail($sformatf("unknown test %s", tests[n]));
      endcase
    end

    // wait until nothing is left in flight
    wait_quiet();
    while (!cfg.idle())
      @(cycle_event);
    wait_cycles(8);
    dtl_bench_log::note($sformatf("%0d tiles completed, %0d depth/stencil reads checked",
                                  scheduler.done_count,
                                  ds[0].reads_checked + ds[1].reads_checked + ds[2].reads_checked + ds[3].reads_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
