// Lane partition
module dtl_lane #(
  parameter int LANE_PIXELS = dtl_pkg::LANE_PIXELS
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [1:0]   lane_id,
  input  logic         ds_req_valid,
  output logic         ds_req_ready,
  input  logic [1:0]   ds_req_slot,
  input  logic [5:0]   ds_req_quad,
  input  logic         ds_req_write,
  input  logic [127:0] ds_req_wdata,
  input  logic [3:0]   ds_req_mask,
  output logic         ds_rsp_valid,
  output logic [127:0] ds_rsp_rdata,
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [31:0]  fill_data,
  output logic         fill_credit,
  input  logic         fill_plane_valid,
  input  logic [1:0]   fill_plane_index,
  input  logic [79:0]  fill_plane_data,
  input  logic [1:0]   fill_plane_format,
  input  logic [1:0]   fill_plane_slot,
  input  logic         fill_plane_abort,
  output logic         fill_plane_credit,
  output logic         done_valid,
  output logic [1:0]   done_slot,
  output logic         done_error
);

  localparam int GROUP_BITS = 8 - $clog2(LANE_PIXELS);

  if (LANE_PIXELS != 4 && LANE_PIXELS != 8) begin : g_unsupported
    $error("LANE_PIXELS must be 4 or 8");
  end

  logic                                  rst_q;
  logic                                  advance;
  logic                                  hold;

  logic                                  head_valid;
  logic                                  head_error;
  logic [31:0]                           head_data;
  logic                                  pop;

  logic                                  current_ready;
  logic [1:0]                            current_format;
  logic [1:0]                            current_slot;
  logic                                  current_abort;
  logic [3:0][41:0]                      current_base;
  logic [3:0][23:0]                      current_dzdx;
  logic [3:0][23:0]                      current_dzdy;
  logic [3:0][25:0]                      current_span;
  logic                                  finish;

  logic                                  step_init;
  logic                                  step_row;
  logic                                  step_column;
  logic                                  step_raw;
  logic                                  raw_tile;
  logic [3:0][41:0]                      origin;
  logic [3:0][LANE_PIXELS/2-1:0][25:0]   column_offsets;
  logic [3:0][23:0]                      row_offset;

  logic                                  group_last;
  logic                                  group_error;
  logic [1:0]                            group_slot;
  logic [GROUP_BITS-1:0]                 group_index;
  logic [LANE_PIXELS-1:0]                group_mask;
  logic [2*LANE_PIXELS-1:0]              group_planes;
  logic [31:0]                           group_word;
  logic                                  group_residual8;
  logic                                  group_residual16;
  logic [LANE_PIXELS-1:0][31:0]          depth;

  logic [3:0]                            write_enable;
  logic [6:0]                            write_address;
  logic [3:0][63:0]                      write_data;
  logic [3:0][1:0]                       write_mask;
  logic                                  write_last;
  logic                                  write_error;
  logic [1:0]                            write_slot;

  logic                                  request_valid;
  logic                                  request_write;
  logic [1:0]                            request_slot;
  logic [5:0]                            request_quad;
  logic [127:0]                          request_data;
  logic [3:0]                            request_mask;

  logic [3:0]                            bank_write_enable;
  logic [3:0][6:0]                       bank_write_address;
  logic [3:0][63:0]                      bank_write_data;
  logic [3:0][1:0]                       bank_write_mask;
  logic [3:0]                            bank_read_enable;
  logic [6:0]                            bank_read_address;
  logic [3:0][63:0]                      bank_read_data;

  logic                                  release_q;
  logic [1:0]                            done_slot_q;
  logic                                  done_error_q;

  // Register the reset
  always_ff @(posedge core_clk) begin
    rst_q <= rst;
  end

  // Buffer the fill words
  dtl_lane_fill_buffer u_fill_buffer (
    .clk(core_clk),
    .reset(rst_q),
    .fill_valid(fill_valid),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .pop(pop),
    .head_valid(head_valid),
    .head_error(head_error),
    .head_data(head_data)
  );

  // Load the plane sets
  dtl_lane_planes #(
    .LANE_PIXELS(LANE_PIXELS)
  ) u_planes (
    .clk(core_clk),
    .reset(rst_q),
    .scan_enable(scan_enable),
    .lane_id(lane_id),
    .plane_valid(fill_plane_valid),
    .plane_index(fill_plane_index),
    .plane_data(fill_plane_data),
    .plane_format(fill_plane_format),
    .plane_slot(fill_plane_slot),
    .plane_abort(fill_plane_abort),
    .finish(finish),
    .current_ready(current_ready),
    .current_format(current_format),
    .current_slot(current_slot),
    .current_abort(current_abort),
    .current_base(current_base),
    .current_dzdx(current_dzdx),
    .current_dzdy(current_dzdy),
    .current_span(current_span)
  );

  // Expand words into pixel groups
  dtl_lane_expander #(
    .LANE_PIXELS(LANE_PIXELS)
  ) u_expander (
    .clk(core_clk),
    .reset(rst_q),
    .scan_enable(scan_enable),
    .advance(advance),
    .current_ready(current_ready),
    .current_format(current_format),
    .current_slot(current_slot),
    .current_abort(current_abort),
    .head_valid(head_valid),
    .head_error(head_error),
    .head_data(head_data),
    .finish(finish),
    .pop(pop),
    .step_init(step_init),
    .step_row(step_row),
    .step_column(step_column),
    .step_raw(step_raw),
    .raw_tile(raw_tile),
    .group_last(group_last),
    .group_error(group_error),
    .group_slot(group_slot),
    .group_index(group_index),
    .group_mask(group_mask),
    .group_planes(group_planes),
    .group_word(group_word),
    .group_residual8(group_residual8),
    .group_residual16(group_residual16)
  );

  // Step the plane sums
  for (genvar plane = 0; plane < 4; plane++) begin : g_stepper
    dtl_lane_stepper #(
      .LANE_PIXELS(LANE_PIXELS)
    ) u_stepper (
      .clk(core_clk),
      .scan_enable(scan_enable),
      .advance(advance),
      .step_init(step_init),
      .step_row(step_row),
      .step_column(step_column),
      .step_raw(plane == 0 ? step_raw : 1'b0),
      .raw_tile(raw_tile),
      .raw_depth(head_data),
      .base(current_base[plane]),
      .dzdx(current_dzdx[plane]),
      .dzdy(current_dzdy[plane]),
      .span(current_span[plane]),
      .origin(origin[plane]),
      .column_offsets(column_offsets[plane]),
      .row_offset(row_offset[plane])
    );
  end

  // Interpolate every pixel of the group
  for (genvar pixel = 0; pixel < LANE_PIXELS; pixel++) begin : g_pixel
    localparam int COLUMN = 2 * (pixel / 4) + pixel % 2;
    localparam int ROW = (pixel / 2) % 2;

    logic [3:0][25:0] column_step;
    logic [3:0][23:0] row_step;
    logic [15:0]      residual;

    // Offset the pixel from the group origin
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign column_step[plane] = column_offsets[plane][COLUMN];
      assign row_step[plane] = ROW == 1 ? row_offset[plane] : 24'h000000;
    end

    // Pick the residual of the pixel
    always_comb begin
      if (group_residual8) begin
        residual = {{8{group_word[8*(pixel%4)+7]}}, group_word[8*(pixel%4)+:8]};
      end else if (group_residual16) begin
        residual = group_word[16*(pixel%2)+:16];
      end else begin
        residual = 16'h0000;
      end
    end

    dtl_lane_interpolator u_interpolator (
      .clk(core_clk),
      .scan_enable(scan_enable),
      .advance(advance),
      .plane(group_planes[2*pixel+:2]),
      .origin(origin),
      .column_step(column_step),
      .row_step(row_step),
      .residual(residual),
      .depth(depth[pixel])
    );
  end

  // Form the pending loader write
  dtl_lane_writer #(
    .LANE_PIXELS(LANE_PIXELS)
  ) u_writer (
    .clk(core_clk),
    .reset(rst_q),
    .scan_enable(scan_enable),
    .advance(advance),
    .group_last(group_last),
    .group_error(group_error),
    .group_slot(group_slot),
    .group_index(group_index),
    .group_mask(group_mask),
    .depth(depth),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_last(write_last),
    .write_error(write_error),
    .write_slot(write_slot)
  );

  // Take depth/stencil requests
  dtl_lane_ds_port u_ds_port (
    .clk(core_clk),
    .reset(rst_q),
    .ds_req_valid(ds_req_valid),
    .ds_req_ready(ds_req_ready),
    .ds_req_slot(ds_req_slot),
    .ds_req_quad(ds_req_quad),
    .ds_req_write(ds_req_write),
    .ds_req_wdata(ds_req_wdata),
    .ds_req_mask(ds_req_mask),
    .ds_rsp_valid(ds_rsp_valid),
    .ds_rsp_rdata(ds_rsp_rdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_slot(request_slot),
    .request_quad(request_quad),
    .request_data(request_data),
    .request_mask(request_mask),
    .bank_read_data(bank_read_data)
  );

  // Arbitrate for the banks
  dtl_lane_arbiter u_arbiter (
    .clk(core_clk),
    .reset(rst_q),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_slot(request_slot),
    .request_quad(request_quad),
    .request_data(request_data),
    .request_mask(request_mask),
    .loader_enable(write_enable),
    .loader_address(write_address),
    .loader_data(write_data),
    .loader_mask(write_mask),
    .hold(hold),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address)
  );

  assign advance = ~hold;

  // Place the banks, with one mask bit for each 32-bit pixel
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dtl_bank_ram u_bank (
      .clk(core_clk),
      .scan_enable(scan_enable),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address[bank]),
      .write_data(bank_write_data[bank]),
      .write_mask({{32{bank_write_mask[bank][1]}}, {32{bank_write_mask[bank][0]}}})
    );
  end

  // Report the tile and free its plane set once its last write has gone out
  always_ff @(posedge core_clk) begin
    if (rst_q) begin
      release_q <= 1'b0;
    end else begin
      release_q <= write_last & advance;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_last & advance) begin
      done_slot_q <= write_slot;
      done_error_q <= write_error;
    end
  end

  assign done_valid = release_q & ~rst_q;
  assign done_slot = done_slot_q;
  assign done_error = done_error_q;
  assign fill_plane_credit = release_q & ~rst_q;

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = 2'b00;

endmodule
