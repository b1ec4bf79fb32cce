// Decode staging store
module dtl_decode_stage (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_enable,

  input  logic [3:0]          tile_start,
  input  logic [3:0]          tile_generation,

  input  logic                write_valid,
  input  logic [8:0]          write_row,
  input  logic                write_generation,
  input  logic [8:0]          write_row_next,
  input  logic [127:0]        write_data,

  input  logic                read_valid,
  input  logic [8:0]          read_row,
  output logic [127:0]        read_data,

  input  logic                rest_read,
  output logic [3:0][4:0]     first_written,
  output logic [8:0]          rest_available,
  output logic [1:0]          ram_held,

  output logic                axi_rready
);

  // One-entry write buffer. A write that meets a read on its RAM waits here,
  // and the fill distributor keeps its next read off the RAM of a waiting
  // write (ram_held), so the waiting write lands in the next cycle and the
  // buffer never needs a second entry. axi_rready stays high out of reset.
  logic                buffer_valid;
  logic [8:0]          buffer_row;
  logic                buffer_generation;
  logic [127:0]        buffer_data;

  // Hold the row of the next write in its own register, so that the address
  // pins see one 2:1 mux after a register.
  logic [8:0]          candidate_row;

  logic [1:0]          read_select;
  logic [7:0]          read_address;
  logic                read_data_ram;
  logic                rready_register;

  // write the buffered beat, else the incoming beat
  logic         candidate_valid;
  logic         candidate_generation;
  logic [127:0] candidate_data;
  logic [1:0]   ram_write;
  logic         written;

  assign candidate_valid = buffer_valid | write_valid;
  assign candidate_generation = buffer_valid ? buffer_generation : write_generation;
  assign candidate_data = buffer_valid ? buffer_data : write_data;

  // let a read win its RAM
  assign ram_write[0] = candidate_valid & ~candidate_row[0] & ~read_select[0];
  assign ram_write[1] = candidate_valid & candidate_row[0] & ~read_select[1];
  assign written = |ram_write;

  // Update the buffer: the incoming beat waits behind a buffered beat that
  // lands, or in place of an incoming beat that lost its RAM to a read.
  logic       take_incoming;
  logic       buffer_valid_next;
  logic [8:0] buffer_row_next;

  assign take_incoming = write_valid & (buffer_valid ? written : ~written);
  assign buffer_valid_next = take_incoming | (buffer_valid & ~written);
  assign buffer_row_next = take_incoming ? write_row : buffer_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_incoming) begin
      buffer_row <= write_row;
      buffer_generation <= write_generation;
      buffer_data <= write_data;
    end
    candidate_row <= buffer_valid_next ? buffer_row_next : write_row_next;
  end

  // the RAM that a buffered write takes in the next cycle
  assign ram_held = {buffer_valid_next & buffer_row_next[0], buffer_valid_next & ~buffer_row_next[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      rready_register <= 1'b0;
    end else begin
      rready_register <= 1'b1;
    end
  end

  assign axi_rready = rready_register & ~reset;

  // register the read request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 2'b00;
    end else begin
      read_select <= {read_valid & read_row[0], read_valid & ~read_row[0]};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_row[8:1];
    read_data_ram <= read_select[1];
  end

  // two single-port RAMs, row r in RAM r[0]
  logic [1:0][127:0] ram_read_data;

  for (genvar ram = 0; ram < 2; ram++) begin : gen_ram
    dtl_stage_ram u_ram (
      .clk(clk),
      .scan_enable(scan_enable),
      .enable(read_select[ram] | ram_write[ram]),
      .write(ram_write[ram]),
      .address(read_select[ram] ? read_address : candidate_row[8:1]),
      .write_data(candidate_data),
      .read_data(ram_read_data[ram])
    );
  end

  assign read_data = ram_read_data[read_data_ram];

  // Count landed rows one cycle late. A row that lands at one edge is read
  // three edges later at the earliest, and that odd lag keeps a drain that
  // follows the writes on the other RAM.
  logic       landed_first;
  logic [1:0] landed_slot;
  logic [3:0] first_landing;
  logic       rest_landing;

  assign landed_first = written & candidate_row[8:6] == 3'd0;
  assign landed_slot = candidate_row[5:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      rest_landing <= 1'b0;
    end else begin
      rest_landing <= written & ~landed_first;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (reset | tile_start[slot]) begin
        first_landing[slot] <= 1'b0;
      end else begin
        first_landing[slot] <= landed_first & landed_slot == slot & candidate_generation == tile_generation[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (reset | tile_start[slot]) begin
        first_written[slot] <= 5'd0;
      end else if (first_landing[slot]) begin
        first_written[slot] <= first_written[slot] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rest_available <= 9'd0;
    end else if (rest_landing & ~rest_read) begin
      rest_available <= rest_available + 9'd1;
    end else if (rest_read & ~rest_landing) begin
      rest_available <= rest_available - 9'd1;
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  dtl_check_arm u_check_arm (
    .clk(clk),
    .reset(reset),
    .armed(checks_armed)
  );

  // check the buffer and the read order
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(buffer_valid && !written))
        else $error("dtl_decode_stage: a read took the RAM of the buffered write");
      assert (!candidate_valid || candidate_row == (buffer_valid ? buffer_row : write_row))
        else $error("dtl_decode_stage: write row register out of step");
      assert (!(rest_read && rest_available == 9'd0))
        else $error("dtl_decode_stage: rest row read before it was written");
    end
  end
`endif

endmodule
