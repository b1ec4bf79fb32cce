// Slot scoreboard
module dtl_top_scoreboard (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        cfg_phase,
  input  logic        accept,
  input  logic [1:0]  accept_slot,
  input  logic        dispatch,
  input  logic [1:0]  dispatch_slot,
  input  logic [3:0]  done_valid,
  input  logic [7:0]  done_slot,
  input  logic [3:0]  done_error,
  input  logic [3:0]  error_clear_request,
  output logic        ts_done_valid,
  output logic [1:0]  ts_done_slot,
  output logic        ts_done_error,
  output logic [3:0]  slot_resident,
  output logic [3:0]  slot_loading,
  output logic [3:0]  slot_error,
  output logic [15:0] tiles
);

  localparam int SLOTS = 4;
  localparam int LANES = 4;

  logic [LANES-1:0] lanes_done [SLOTS];
  logic [LANES-1:0] lanes_arrived [SLOTS];
  logic [SLOTS-1:0] slot_arrived_error;
  logic [SLOTS-1:0] tile_error;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] report;
  logic [SLOTS-1:0] accepted;
  logic [SLOTS-1:0] dispatched;
  logic [2:0]       outstanding [SLOTS];
  logic [SLOTS-1:0] accepted_q;
  logic [SLOTS-1:0] last_command;
  logic [SLOTS-1:0] error_clear;
  logic [SLOTS-1:0] error_set;
  logic [SLOTS-1:0] error_set_q;
  logic             report_valid;
  logic             report_valid_q;

  // Decode the lane reports
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign lanes_arrived[slot][lane] = done_valid[lane] & (done_slot[2*lane+:2] == 2'(slot));
    end

    assign slot_arrived_error[slot] = |(lanes_arrived[slot] & done_error);
    assign complete[slot] = &lanes_done[slot];
    assign last_command[slot] = (outstanding[slot] + 3'(accepted_q[slot])) == 3'd1;
  end

  // Pick the lowest complete slot
  assign report = complete & (~complete + 4'd1);
  assign report_valid = |complete;

  // Decode the queue events
  assign accepted = {SLOTS{accept}} & (4'd1 << accept_slot);
  assign dispatched = {SLOTS{dispatch}} & (4'd1 << dispatch_slot);

  // Apply ERROR clears once
  // The clear request is held for a whole cfg_clk cycle. It is applied only in
  // the first core cycle, so that a bit set in the second core cycle stays set
  // and a read at the next cfg_clk edge already sees the cleared bits.
  assign error_clear = error_clear_request & {SLOTS{~cfg_phase}};
  assign error_set = report & tile_error;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lanes_done[slot] <= '0;
        outstanding[slot] <= '0;
      end
      accepted_q <= '0;
      tile_error <= '0;
      slot_resident <= '0;
      slot_loading <= '0;
      slot_error <= '0;
      error_set_q <= '0;
      tiles <= '0;
      report_valid_q <= 1'b0;
    end else begin
      // Count each accept one cycle late, from a register, because
      // ts_cmd_valid arrives last from the port. The count's one reader adds
      // the last cycle's accept back, so the slot's state is unchanged.
      for (int slot = 0; slot < SLOTS; slot++) begin
        lanes_done[slot] <= (lanes_done[slot] & {LANES{~report[slot]}}) | lanes_arrived[slot];
        outstanding[slot] <= outstanding[slot] + 3'(accepted_q[slot]) - 3'(report[slot]);
      end
      accepted_q <= accepted;
      tile_error <= (tile_error & ~report) | slot_arrived_error;
      slot_loading <= (slot_loading & ~report) | dispatched;

      // Count commands accepted and not yet complete for each slot. A
      // completion makes the slot resident only when it is the last one, since
      // a later command has already replaced the tile. An accept in the
      // completion cycle wins.
      slot_resident <= (slot_resident | (report & ~tile_error & last_command)) & ~accepted;
      // The clear lands one core edge after the cfg_clk edge of the write. A
      // bit set at that write edge is kept, as is one set with the clear.
      slot_error <= (slot_error & ~(error_clear & ~error_set_q)) | error_set;
      error_set_q <= error_set;
      tiles <= tiles + 16'(report_valid);
      report_valid_q <= report_valid;
    end
  end

  // Register the completion
  always_ff @(posedge core_clk) begin
    ts_done_slot <= {report[3] | report[2], report[3] | report[1]};
    ts_done_error <= |(report & tile_error);
  end

  assign ts_done_valid = report_valid_q & ~reset;

endmodule
