// Decode read master
module dtl_decode_read
  import dtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 command_push,
  input  logic [1:0]           command_slot,
  input  logic [27:0]          command_address,

  input  logic [3:0]           tile_generation,
  input  logic [3:0]           header_parsed,
  input  logic [3:0]           header_abort,
  input  logic [3:0][1:0]      header_format,
  input  logic                 rest_release,

  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [31:0]          axi_araddr,
  output logic [7:0]           axi_arlen,

  output logic                 burst_valid,
  output logic                 burst_first,
  output logic [1:0]           burst_slot,
  output logic                 burst_generation,
  output logic [4:0]           burst_offset,
  output logic [7:0]           burst_length,
  input  logic                 burst_pop
);

  // Besides the burst being received, a tile never has more than two bursts
  // waiting, so eight entries cover four tiles.
  localparam int TILES = 4;
  localparam int TRACKER_DEPTH = 8;
  localparam logic [8:0] REST_ROWS = 9'd448;
  localparam logic [7:0] FIRST_BEATS = 8'd20;

  // Once the first read of a tile has gone out, its queue entry holds the
  // address of its rest (record address plus 20 beats) instead.
  logic [TILES-1:0][1:0]  tile_slot;
  logic [TILES-1:0][27:0] tile_address;
  logic [2:0]             tile_write_pointer;
  logic [2:0]             first_pointer;
  logic [2:0]             rest_pointer;

  // job, a first read or a rest
  logic                   job_valid;
  logic                   job_first;
  logic [1:0]             job_tile;
  logic [1:0]             job_slot;
  logic                   job_generation;
  logic [27:0]            job_address;
  logic [7:0]             job_remaining;
  logic [4:0]             job_offset;

  // next burst of the job
  logic                   next_valid;
  logic                   next_first;
  logic                   next_last;
  logic [1:0]             next_tile;
  logic [1:0]             next_slot;
  logic                   next_generation;
  logic [27:0]            next_address;
  logic [27:0]            next_end_address;
  logic [7:0]             next_length;
  logic [4:0]             next_offset;

  // burst tracker
  logic [TRACKER_DEPTH-1:0][27:0] tracker_address;
  logic [TRACKER_DEPTH-1:0][7:0]  tracker_length;
  logic [TRACKER_DEPTH-1:0]       tracker_first;
  logic [TRACKER_DEPTH-1:0][1:0]  tracker_slot;
  logic [TRACKER_DEPTH-1:0]       tracker_generation;
  logic [TRACKER_DEPTH-1:0][4:0]  tracker_offset;
  logic [3:0]                     tracker_write_pointer;
  logic [3:0]                     tracker_issue_pointer;
  logic [3:0]                     tracker_read_pointer;

  logic [8:0]             free_rows;
  logic                   release_pending;
  logic                   arvalid_register;

  // Decide per slot whether its rest can go now, and pick the slot at the
  // head of the queue last. The room test compares the free rows against
  // constants, so no adder sits on the decision.
  logic [3:0]       slot_rest_skip;
  logic [3:0]       slot_rest_ready;
  logic [3:0][7:0]  slot_rest_beats;
  logic [3:0][8:0]  slot_free_after;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic residual8;
    logic residual16;
    logic room;

    assign residual8 = header_format[slot] == FORMAT_RESIDUAL8;
    assign residual16 = header_format[slot] == FORMAT_RESIDUAL16;
    assign slot_rest_beats[slot] = residual8 ? 8'd48 : residual16 ? 8'd112 : 8'd240;
    assign slot_free_after[slot] = residual8 ? free_rows - 9'd48 : residual16 ? free_rows - 9'd112 : free_rows - 9'd240;
    assign room = residual8 ? free_rows >= 9'd48 : residual16 ? free_rows >= 9'd112 : free_rows >= 9'd240;

    assign slot_rest_skip[slot] = header_parsed[slot] & (header_abort[slot] | header_format[slot] == FORMAT_MASK);
    assign slot_rest_ready[slot] = header_parsed[slot] & ~header_abort[slot] & header_format[slot] != FORMAT_MASK & room;
  end

  // select the next job
  logic       first_pending;
  logic       rest_pending;
  logic [1:0] rest_slot;
  logic [1:0] first_slot;
  logic       rest_skip;
  logic       rest_ready;
  logic       rest_start;
  logic       first_start;
  logic       rest_advance;

  assign first_pending = first_pointer != tile_write_pointer;
  assign rest_pending = rest_pointer != first_pointer;
  assign rest_slot = tile_slot[rest_pointer[1:0]];
  assign first_slot = tile_slot[first_pointer[1:0]];
  assign rest_skip = rest_pending & slot_rest_skip[rest_slot];

  // Register the rest decision, and drop it whenever the head moves on.
  // Only a rest start reduces the free rows, so the decision stays valid
  // while the head waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      rest_ready <= 1'b0;
    end else begin
      rest_ready <= rest_pending & slot_rest_ready[rest_slot] & ~rest_advance;
    end
  end

  // Start a rest only once the last burst of the job before it is tracked,
  // because that burst may carry the rest address of this very tile.
  assign rest_start = rest_ready & ~job_valid & ~next_valid;
  assign first_start = first_pending & ~job_valid & ~rest_ready;
  assign rest_advance = rest_start | rest_skip;

  // queue the commands
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_write_pointer <= '0;
      first_pointer <= '0;
      rest_pointer <= '0;
    end else begin
      if (command_push) begin
        tile_write_pointer <= tile_write_pointer + 3'd1;
      end
      if (first_start) begin
        first_pointer <= first_pointer + 3'd1;
      end
      if (rest_advance) begin
        rest_pointer <= rest_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_push) begin
      tile_slot[tile_write_pointer[1:0]] <= command_slot;
    end
  end

  // Split the job at 4 KB pages. A job of at most 240 beats crosses at most
  // one page end, and the part after it ends the job.
  logic [8:0]  page_end;
  logic [27:8] following_page;
  logic        split_fits;
  logic        job_step;
  logic        tracker_full;
  logic        tracker_push;

  assign page_end = {1'b0, job_address[7:0]} + {1'b0, job_remaining};
  assign following_page = job_address[27:8] + 20'd1;
  assign split_fits = page_end <= 9'd256;
  assign tracker_full = tracker_write_pointer == {~tracker_read_pointer[3], tracker_read_pointer[2:0]};
  assign tracker_push = next_valid & ~tracker_full;
  assign job_step = job_valid & (~next_valid | tracker_push);

  // load and step the job
  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (rest_start | first_start) begin
      job_valid <= 1'b1;
    end else if (job_step) begin
      job_valid <= ~split_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (rest_start) begin
      job_first <= 1'b0;
      job_slot <= rest_slot;
      job_generation <= tile_generation[rest_slot];
      job_address <= tile_address[rest_pointer[1:0]];
      job_remaining <= slot_rest_beats[rest_slot];
      job_offset <= 5'd0;
    end else if (first_start) begin
      job_first <= 1'b1;
      job_tile <= first_pointer[1:0];
      job_slot <= first_slot;
      job_generation <= tile_generation[first_slot];
      job_address <= tile_address[first_pointer[1:0]];
      job_remaining <= FIRST_BEATS;
      job_offset <= 5'd0;
    end else if (job_step) begin
      job_address <= {following_page, 8'd0};
      job_remaining <= page_end[7:0];
      job_offset <= job_offset - job_address[4:0];
    end
  end

  // hold the burst until the tracker takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (job_step) begin
      next_valid <= 1'b1;
    end else if (tracker_push) begin
      next_valid <= 1'b0;
    end
  end

  // The burst up to the page end has 256 - A[7:0] beats, so its length
  // field is ~A[7:0].
  always_ff @(posedge clk) begin
    if (job_step) begin
      next_first <= job_first;
      next_last <= split_fits;
      next_tile <= job_tile;
      next_slot <= job_slot;
      next_generation <= job_generation;
      next_address <= job_address;
      next_end_address <= page_end[8] ? {following_page, 8'd0} : {job_address[27:8], page_end[7:0]};
      next_length <= split_fits ? job_remaining - 8'd1 : ~job_address[7:0];
      next_offset <= job_offset;
    end
  end

  // Keep the rest address once the first read is out. The last burst of a
  // job ends inside its page or exactly at its end, so its end address needs
  // no carry beyond the page offset.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    always_ff @(posedge clk) begin
      if (tracker_push & next_first & next_last & next_tile == tile) begin
        tile_address[tile] <= next_end_address;
      end else if (command_push & tile_write_pointer[1:0] == tile) begin
        tile_address[tile] <= command_address;
      end
    end
  end

  // Reserve rest rows at issue and free them as the drain reads. A freed row
  // is counted one cycle late, which keeps the drain decision off this adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_rows <= REST_ROWS;
      release_pending <= 1'b0;
    end else begin
      release_pending <= rest_release;
      if (rest_start) begin
        free_rows <= slot_free_after[rest_slot] + {8'd0, release_pending};
      end else if (release_pending) begin
        free_rows <= free_rows + 9'd1;
      end
    end
  end

  // track issued bursts
  always_ff @(posedge clk) begin
    if (tracker_push) begin
      tracker_address[tracker_write_pointer[2:0]] <= next_address;
      tracker_length[tracker_write_pointer[2:0]] <= next_length;
      tracker_first[tracker_write_pointer[2:0]] <= next_first;
      tracker_slot[tracker_write_pointer[2:0]] <= next_slot;
      tracker_generation[tracker_write_pointer[2:0]] <= next_generation;
      tracker_offset[tracker_write_pointer[2:0]] <= next_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_write_pointer <= '0;
      tracker_read_pointer <= '0;
    end else begin
      if (tracker_push) begin
        tracker_write_pointer <= tracker_write_pointer + 4'd1;
      end
      if (burst_pop) begin
        tracker_read_pointer <= tracker_read_pointer + 4'd1;
      end
    end
  end

  // hand the oldest burst to the return path
  assign burst_valid = tracker_read_pointer != tracker_issue_pointer;
  assign burst_first = tracker_first[tracker_read_pointer[2:0]];
  assign burst_slot = tracker_slot[tracker_read_pointer[2:0]];
  assign burst_generation = tracker_generation[tracker_read_pointer[2:0]];
  assign burst_offset = tracker_offset[tracker_read_pointer[2:0]];
  assign burst_length = tracker_length[tracker_read_pointer[2:0]];

  // Drop the valid at a handshake and load the next address in the cycle
  // after it, from registers alone, so that axi_arready reaches only the
  // valid's register. An address then goes out at most every second cycle.
  // Only a burst that a page end cuts is shorter than two beats, and the
  // reads run ahead of the data, so the read port's rate is kept.
  logic address_load;
  logic issue_pending;

  assign address_load = ~arvalid_register;
  assign issue_pending = tracker_issue_pointer != tracker_write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid_register <= 1'b0;
      tracker_issue_pointer <= '0;
    end else if (address_load) begin
      arvalid_register <= issue_pending;
      if (issue_pending) begin
        tracker_issue_pointer <= tracker_issue_pointer + 4'd1;
      end
    end else if (axi_arready) begin
      arvalid_register <= 1'b0;
    end
  end

  // Load the address only with a burst, so that it stays known while idle
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else if (address_load & issue_pending) begin
      axi_araddr <= {tracker_address[tracker_issue_pointer[2:0]], 4'b0000};
      axi_arlen <= tracker_length[tracker_issue_pointer[2:0]];
    end
  end

  assign axi_arvalid = arvalid_register & ~reset;

`ifndef SYNTHESIS
  logic checks_armed;

  dtl_check_arm u_check_arm (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // check the queue bounds
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(command_push && tile_write_pointer == {~rest_pointer[2], rest_pointer[1:0]}))
        else $error("dtl_decode_read: command queue overflow");
      assert (free_rows <= REST_ROWS)
        else $error("dtl_decode_read: rest rows freed beyond the queue");
      assert (!(burst_pop && !burst_valid))
        else $error("dtl_decode_read: burst popped from an empty tracker");
    end
  end
`endif

endmodule
