// Decode partition
module dtl_decode (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_slot,
  input  logic [27:0]  cmd_addr,

  output logic         fill_valid,
  output logic         fill_error,
  output logic [127:0] fill_data,
  input  logic [3:0]   fill_credit,
  output logic         fill_plane_valid,
  output logic [1:0]   fill_plane_index,
  output logic [79:0]  fill_plane_data,
  output logic [1:0]   fill_plane_format,
  output logic [1:0]   fill_plane_slot,
  output logic         fill_plane_abort,
  input  logic [3:0]   fill_plane_credit
);

  // Drive the scan outputs low until the chains are stitched after placement.
  assign scan_out = 2'b00;

  // register the reset
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= rst;
  end

  // register the inputs
  logic         command_valid;
  logic [1:0]   command_slot;
  logic [27:0]  command_address;
  logic [3:0]   word_credit;
  logic [3:0]   plane_credit;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_response;
  logic         beat_last;

  always_ff @(posedge core_clk) begin
    command_valid <= cmd_valid;
    command_slot <= cmd_slot;
    command_address <= cmd_addr;
    word_credit <= fill_credit;
    plane_credit <= fill_plane_credit;
    beat_valid <= axi_rvalid & axi_rready;
    beat_data <= axi_rdata;
    beat_response <= axi_rresp;
    beat_last <= axi_rlast;
  end

  // start a tile per command
  logic       command_push;
  logic [3:0] tile_start;

  assign command_push = command_valid & ~reset;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_start
    assign tile_start[slot] = command_push & command_slot == slot;
  end

  // read master
  logic              rest_release;
  logic [3:0]        tile_generation;
  logic [3:0]        header_parsed;
  logic [3:0]        header_abort;
  logic [3:0]        header_error;
  logic [3:0][1:0]   header_format;
  logic [3:0][1:0]   header_planes;
  logic              burst_valid;
  logic              burst_first;
  logic [1:0]        burst_slot;
  logic              burst_generation;
  logic [4:0]        burst_offset;
  logic [7:0]        burst_length;
  logic              burst_pop;

  dtl_decode_read u_read (
    .clk(core_clk),
    .reset(reset),
    .command_push(command_push),
    .command_slot(command_slot),
    .command_address(command_address),
    .tile_generation(tile_generation),
    .header_parsed(header_parsed),
    .header_abort(header_abort),
    .header_format(header_format),
    .rest_release(rest_release),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .burst_valid(burst_valid),
    .burst_first(burst_first),
    .burst_slot(burst_slot),
    .burst_generation(burst_generation),
    .burst_offset(burst_offset),
    .burst_length(burst_length),
    .burst_pop(burst_pop)
  );

  // read data routing
  logic       header_load;
  logic [1:0] header_beat;
  logic [1:0] beat_slot;
  logic       beat_error;
  logic       payload_error;
  logic       write_valid;
  logic [8:0] write_row;
  logic       write_generation;
  logic [8:0] write_row_next;

  dtl_decode_return u_return (
    .clk(core_clk),
    .reset(reset),
    .beat_valid(beat_valid),
    .beat_response(beat_response),
    .beat_last(beat_last),
    .burst_valid(burst_valid),
    .burst_first(burst_first),
    .burst_slot(burst_slot),
    .burst_generation(burst_generation),
    .burst_offset(burst_offset),
    .burst_length(burst_length),
    .burst_pop(burst_pop),
    .tile_generation(tile_generation),
    .header_load(header_load),
    .header_beat(header_beat),
    .beat_slot(beat_slot),
    .beat_error(beat_error),
    .payload_error(payload_error),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_generation(write_generation),
    .write_row_next(write_row_next)
  );

  // header parser
  logic [3:0][3:0][79:0] plane_data;

  dtl_decode_header u_header (
    .clk(core_clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .tile_start(tile_start),
    .header_load(header_load),
    .header_beat(header_beat),
    .beat_slot(beat_slot),
    .beat_error(beat_error),
    .payload_error(payload_error),
    .beat_data(beat_data),
    .tile_generation(tile_generation),
    .header_parsed(header_parsed),
    .header_abort(header_abort),
    .header_error(header_error),
    .header_format(header_format),
    .header_planes(header_planes),
    .plane_data(plane_data)
  );

  // staging store
  logic              read_valid;
  logic [8:0]        read_row;
  logic [127:0]      read_data;
  logic [3:0][4:0]   first_written;
  logic [8:0]        rest_available;
  logic [1:0]        ram_held;

  dtl_decode_stage u_stage (
    .clk(core_clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .tile_start(tile_start),
    .tile_generation(tile_generation),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_generation(write_generation),
    .write_row_next(write_row_next),
    .write_data(beat_data),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_data(read_data),
    .rest_read(rest_release),
    .first_written(first_written),
    .rest_available(rest_available),
    .ram_held(ram_held),
    .axi_rready(axi_rready)
  );

  // fill distributor
  dtl_decode_fill u_fill (
    .clk(core_clk),
    .reset(reset),
    .command_push(command_push),
    .command_slot(command_slot),
    .header_parsed(header_parsed),
    .header_abort(header_abort),
    .header_error(header_error),
    .header_format(header_format),
    .header_planes(header_planes),
    .plane_data(plane_data),
    .first_written(first_written),
    .rest_available(rest_available),
    .ram_held(ram_held),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_data(read_data),
    .rest_read(rest_release),
    .word_credit(word_credit),
    .plane_credit(plane_credit),
    .fill_valid(fill_valid),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .fill_plane_valid(fill_plane_valid),
    .fill_plane_index(fill_plane_index),
    .fill_plane_data(fill_plane_data),
    .fill_plane_format(fill_plane_format),
    .fill_plane_slot(fill_plane_slot),
    .fill_plane_abort(fill_plane_abort)
  );

endmodule
