// Decode fill distributor
module dtl_decode_fill
  import dtl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    command_push,
  input  logic [1:0]              command_slot,

  input  logic [3:0]              header_parsed,
  input  logic [3:0]              header_abort,
  input  logic [3:0]              header_error,
  input  logic [3:0][1:0]         header_format,
  input  logic [3:0][1:0]         header_planes,
  input  logic [3:0][3:0][79:0]   plane_data,

  input  logic [3:0][4:0]         first_written,
  input  logic [8:0]              rest_available,
  input  logic [1:0]              ram_held,
  output logic                    read_valid,
  output logic [8:0]              read_row,
  input  logic [127:0]            read_data,
  output logic                    rest_read,

  input  logic [3:0]              word_credit,
  input  logic [3:0]              plane_credit,

  output logic                    fill_valid,
  output logic                    fill_error,
  output logic [127:0]            fill_data,
  output logic                    fill_plane_valid,
  output logic [1:0]              fill_plane_index,
  output logic [79:0]             fill_plane_data,
  output logic [1:0]              fill_plane_format,
  output logic [1:0]              fill_plane_slot,
  output logic                    fill_plane_abort
);

  localparam int TILES = 4;
  localparam logic [8:0] REST_FIRST_ROW = 9'd64;
  localparam logic [8:0] REST_LAST_ROW = 9'd511;

  // tile order
  logic [TILES-1:0][1:0] order_slot;
  logic [2:0]            order_write_pointer;
  logic [2:0]            plane_pointer;
  logic [2:0]            sent_pointer;
  logic [2:0]            drain_pointer;

  always_ff @(posedge clk) begin
    if (command_push) begin
      order_slot[order_write_pointer[1:0]] <= command_slot;
    end
  end

  // lane credits
  logic [3:0][4:0] word_credits;
  logic [3:0][1:0] plane_credits;
  logic            word_credit_ready;
  logic            plane_credit_ready;
  logic            plane_start;

  always_comb begin
    word_credit_ready = 1'b1;
    plane_credit_ready = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      word_credit_ready &= word_credits[lane] != 5'd0;
      plane_credit_ready &= plane_credits[lane] != 2'd0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        word_credits[lane] <= 5'(FILL_BUFFER_DEPTH);
        plane_credits[lane] <= 2'(PLANE_SETS);
      end else begin
        if (word_credit[lane] & ~read_valid) begin
          word_credits[lane] <= word_credits[lane] + 5'd1;
        end else if (read_valid & ~word_credit[lane]) begin
          word_credits[lane] <= word_credits[lane] - 5'd1;
        end
        if (plane_credit[lane] & ~plane_start) begin
          plane_credits[lane] <= plane_credits[lane] + 2'd1;
        end else if (plane_start & ~plane_credit[lane]) begin
          plane_credits[lane] <= plane_credits[lane] - 2'd1;
        end
      end
    end
  end

  // send the planes of the next parsed tile
  logic       plane_active;
  logic [1:0] plane_slot;
  logic [1:0] plane_index;
  logic [1:0] plane_head_slot;
  logic       plane_done;

  assign plane_head_slot = order_slot[plane_pointer[1:0]];
  assign plane_done = plane_active & plane_index == 2'd3;
  assign plane_start = plane_pointer != order_write_pointer
                     & header_parsed[plane_head_slot]
                     & plane_credit_ready
                     & (~plane_active | plane_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      plane_active <= 1'b0;
      plane_index <= 2'd0;
    end else if (plane_start) begin
      plane_active <= 1'b1;
      plane_index <= 2'd0;
    end else if (plane_active) begin
      plane_active <= ~plane_done;
      plane_index <= plane_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_start) begin
      plane_slot <= plane_head_slot;
    end
  end

  logic plane_valid_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      plane_valid_register <= 1'b0;
    end else begin
      plane_valid_register <= plane_active;
    end
  end

  assign fill_plane_valid = plane_valid_register & ~reset;

  // Send planes above PLANES as zero, whatever the record holds.
  logic [3:0][79:0] slot_planes;

  assign slot_planes = plane_data[plane_slot];

  always_ff @(posedge clk) begin
    fill_plane_index <= plane_index;
    fill_plane_slot <= plane_slot;
    fill_plane_format <= header_format[plane_slot];
    fill_plane_abort <= header_abort[plane_slot];
    fill_plane_data <= plane_index <= header_planes[plane_slot] ? slot_planes[plane_index] : 80'd0;
  end

  // drain the payload in tile order
  logic       drain_active;
  logic       drain_rest;
  logic [1:0] drain_slot;
  logic [3:0] drain_index;
  logic [7:0] drain_remaining;
  logic [8:0] rest_row;
  logic [1:0] drain_head_slot;
  logic       drain_begin;
  logic       drain_skip;
  logic [7:0] head_rest_beats;
  logic       row_ready;
  logic       drain_end;

  assign drain_head_slot = order_slot[drain_pointer[1:0]];
  assign drain_begin = ~drain_active & drain_pointer != sent_pointer;
  assign drain_skip = drain_begin & header_abort[drain_head_slot];

  always_comb begin
    case (header_format[drain_head_slot])
      FORMAT_MASK:       head_rest_beats = 8'd0;
      FORMAT_RESIDUAL8:  head_rest_beats = 8'd48;
      FORMAT_RESIDUAL16: head_rest_beats = 8'd112;
      default:           head_rest_beats = 8'd240;
    endcase
  end

  // Read a row only once it has landed. Reads win the RAM port, so the read
  // goes out in the next cycle, but never on the RAM of a buffered write,
  // which would then wait a second cycle while the next beat arrives.
  assign row_ready = drain_rest ? rest_available != 9'd0 : first_written[drain_slot] > {1'b0, drain_index};
  assign read_valid = drain_active & word_credit_ready & row_ready & ~ram_held[read_row[0]];
  assign read_row = drain_rest ? rest_row : {3'b000, drain_slot, drain_index};
  assign rest_read = read_valid & drain_rest;
  assign drain_end = read_valid & (drain_rest ? drain_remaining == 8'd1 : drain_index == 4'd15 & drain_remaining == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write_pointer <= '0;
      plane_pointer <= '0;
      sent_pointer <= '0;
      drain_pointer <= '0;
      drain_active <= 1'b0;
      rest_row <= REST_FIRST_ROW;
    end else begin
      if (command_push) begin
        order_write_pointer <= order_write_pointer + 3'd1;
      end
      if (plane_start) begin
        plane_pointer <= plane_pointer + 3'd1;
      end
      if (plane_done) begin
        sent_pointer <= sent_pointer + 3'd1;
      end
      if (drain_skip | drain_end) begin
        drain_pointer <= drain_pointer + 3'd1;
      end
      if (drain_begin & ~drain_skip) begin
        drain_active <= 1'b1;
      end else if (drain_end) begin
        drain_active <= 1'b0;
      end
      if (rest_read) begin
        rest_row <= rest_row == REST_LAST_ROW ? REST_FIRST_ROW : rest_row + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_begin) begin
      drain_slot <= drain_head_slot;
      drain_rest <= 1'b0;
      drain_index <= 4'd0;
      drain_remaining <= head_rest_beats;
    end else if (read_valid & ~drain_rest) begin
      drain_index <= drain_index + 4'd1;
      drain_rest <= drain_index == 4'd15;
    end else if (rest_read) begin
      drain_remaining <= drain_remaining - 8'd1;
    end
  end

  // follow the read through the RAM
  logic       read_issued;
  logic       read_returned;
  logic       fill_valid_register;
  logic [1:0] issued_slot;
  logic [1:0] returned_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      fill_valid_register <= 1'b0;
    end else begin
      read_issued <= read_valid;
      read_returned <= read_issued;
      fill_valid_register <= read_returned;
    end
  end

  assign fill_valid = fill_valid_register & ~reset;

  always_ff @(posedge clk) begin
    issued_slot <= drain_slot;
    returned_slot <= issued_slot;
    fill_data <= read_data;
    fill_error <= header_error[returned_slot];
  end

`ifndef SYNTHESIS
  logic checks_armed;

  dtl_check_arm u_check_arm (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // check the lane credits
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(word_credit[lane] && word_credits[lane] == 5'(FILL_BUFFER_DEPTH) && !read_valid))
          else $error("dtl_decode_fill: word credit beyond the fill buffer depth on lane %0d", lane);
        assert (!(plane_credit[lane] && plane_credits[lane] == 2'(PLANE_SETS) && !plane_start))
          else $error("dtl_decode_fill: plane credit beyond the plane sets on lane %0d", lane);
      end
    end
  end
`endif

endmodule
