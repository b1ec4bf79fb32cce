// Tile command queue
module dtl_top_queue (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        ts_cmd_valid,
  output logic        ts_cmd_ready,
  input  logic [1:0]  ts_cmd_slot,
  input  logic [27:0] ts_cmd_addr,
  input  logic        ctrl_enable,
  input  logic [3:0]  slot_loading,
  output logic        accept,
  output logic        dispatch,
  output logic [1:0]  dispatch_slot,
  output logic [2:0]  queued,
  output logic        cmd_valid,
  output logic [1:0]  cmd_slot,
  output logic [27:0] cmd_addr
);

  localparam int DEPTH = 4;

  logic             room;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       queued_kept;
  logic [2:0]       queued_added;
  logic [3:0]       write_select;
  logic [1:0]       entry_slot [DEPTH];
  logic [27:0]      entry_addr [DEPTH];
  logic             cmd_clk;

  // Accept a command
  assign ts_cmd_ready = room & ~reset;
  assign accept = ts_cmd_valid & ts_cmd_ready;

  // Release the head
  assign dispatch_slot = entry_slot[read_pointer];
  assign dispatch = (queued != 3'd0) & ctrl_enable & ~slot_loading[dispatch_slot];

  // Track the occupancy. The next values with and without an accept are
  // formed ahead of it, since the accept arrives last from the port.
  assign queued_kept = queued - 3'(dispatch);
  assign queued_added = queued_kept + 3'd1;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      room <= 1'b1;
      queued <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      cmd_valid <= 1'b0;
    end else begin
      room <= accept ? (queued_added != 3'(DEPTH)) : (queued_kept != 3'(DEPTH));
      queued <= accept ? queued_added : queued_kept;
      write_pointer <= accept ? write_pointer + 2'd1 : write_pointer;
      read_pointer <= read_pointer + 2'(dispatch);
      cmd_valid <= dispatch;
    end
  end

  // Decode the write entry from registers, so that an entry's clock gate
  // enable is one gate from the port
  assign write_select = 4'(room & ~reset) << write_pointer;

  // Store the commands
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        write;
    logic        entry_clk;
    logic [1:0]  slot;
    logic [27:0] addr;

    assign write = ts_cmd_valid & write_select[entry];

    dtl_clock_gate u_entry_clock_gate (
      .clk(core_clk),
      .enable(write),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= ts_cmd_slot;
      addr <= ts_cmd_addr;
    end

    assign entry_slot[entry] = slot;
    assign entry_addr[entry] = addr;
  end

  // Register the dispatched command
  dtl_clock_gate u_cmd_clock_gate (
    .clk(core_clk),
    .enable(dispatch),
    .test_enable(scan_enable),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_slot <= dispatch_slot;
    cmd_addr <= entry_addr[read_pointer];
  end

endmodule
