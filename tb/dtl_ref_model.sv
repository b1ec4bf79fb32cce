// Reference model of the tile memory and slots
typedef class dtl_tile_record;

class dtl_ref_model;

  // Bank arbitration revision of the lanes. The guard revision holds
  // ds_req_ready low for one cycle once the loader has lost LOSS_LIMIT bank
  // cycles in a row.
  static const bit GUARD = 1'b0;
  static const int LOSS_LIMIT = 4;

  // expected depth of each pixel, by slot and tile position y*32+x
  bit [31:0] pixel [4][1024];
  bit known [4][1024];

  // slot state seen at the ports
  bit [3:0] resident;
  bit [3:0] error_bits;
  int tiles_done;

  // commands not yet completed and depth/stencil accesses not yet
  // finished, for each slot
  int claims [4];
  int ds_busy [4];

  // a core reset that has reached the top but not yet the lanes, whose
  // loaders may still be writing
  bit lanes_behind;

  // stimulus coverage, with values just past either end
  int clamped_low;
  int clamped_high;
  int just_below;
  int just_above;
  int missing_plane_pixels;

  function new();
    for (int slot = 0; slot < 4; slot++)
      for (int n = 0; n < 1024; n++) begin
        pixel[slot][n] = '0;
        known[slot][n] = 1'b0;
      end
    clamped_low = 0;
    clamped_high = 0;
    just_below = 0;
    just_above = 0;
    missing_plane_pixels = 0;
    reset_slots();
    reset_memory();
  endfunction

  // Clear the slot state when the core reset reaches the top
  function void reset_slots();
    resident = '0;
    error_bits = '0;
    tiles_done = 0;
    for (int slot = 0; slot < 4; slot++)
      claims[slot] = 0;
    lanes_behind = 1'b1;
  endfunction

  // Forget the tile memory and accesses when the reset reaches the lanes
  function void reset_memory();
    for (int slot = 0; slot < 4; slot++) begin
      ds_busy[slot] = 0;
      invalidate_slot(slot);
    end
    lanes_behind = 1'b0;
  endfunction

  // Tell whether a lane's loader may have a write waiting
  function bit loading();
    if (lanes_behind)
      return 1'b1;
    for (int slot = 0; slot < 4; slot++)
      if (claims[slot] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Judge ds_req_ready of a lane out of reset, given the number of cycles
  // just before this one that each had a write accepted. The port shows a
  // loss only as an accepted write, so a low cycle must follow LOSS_LIMIT of
  // them while a tile loads. Where a run knows that the loader waits with a
  // write of every bank, each accepted write is a loss, so ready must fall
  // exactly after LOSS_LIMIT of them. An empty string means no fault.
  function string ready_fault(bit ready, int write_run, bit loader_waits);
    if (!GUARD)
      return ready ? "" : "low out of reset in the base revision";
    if (!ready && write_run < LOSS_LIMIT)
      return $sformatf("low after %0d cycles of accepted writes", write_run);
    if (!ready && !loading())
      return "low with no tile loading";
    if (ready && loader_waits && write_run >= LOSS_LIMIT)
      return $sformatf("high after %0d losses in a row", write_run);
    return "";
  endfunction

  function void invalidate_slot(int slot);
    for (int n = 0; n < 1024; n++)
      known[slot][n] = 1'b0;
  endfunction

  // Find the tile position of pixel j of a lane
  static function void pixel_position(int lane, int j, output int x, output int y);
    bit [7:0] index;
    index = 8'(j);
    x = 16 * (lane % 2) + 2 * int'(index[4:2]) + int'(index[0]);
    y = 16 * (lane / 2) + 2 * int'(index[7:5]) + int'(index[1]);
  endfunction

  // Compute the expected depth of pixel j of a lane
  function bit [31:0] depth(dtl_tile_record record, int lane, int j);
    int x;
    int y;
    int plane;
    longint z0;
    longint dzdx;
    longint dzdy;
    longint residual;
    longint s;
    longint v;
    bit [31:0] word;

    pixel_position(lane, j, x, y);
    residual = 0;
    plane = 0;

    // select the plane and residual
    case (record.format)
      dtl_pkg::FORMAT_MASK: begin
        word = record.words[lane][j / 16];
        plane = int'(word[2*(j % 16) +: 2]);
      end
      dtl_pkg::FORMAT_RESIDUAL8: begin
        word = record.words[lane][j / 4];
        residual = longint'($signed(word[8*(j % 4) +: 8]));
      end
      dtl_pkg::FORMAT_RESIDUAL16: begin
        word = record.words[lane][j / 2];
        residual = longint'($signed(word[16*(j % 2) +: 16]));
      end
      default:
        return record.words[lane][j];
    endcase

    // zero the planes past PLANES
    if (plane > int'(record.planes)) begin
      z0 = 0;
      dzdx = 0;
      dzdy = 0;
      missing_plane_pixels++;
    end else begin
      z0 = longint'(record.z0[plane]);
      dzdx = longint'($signed(record.dzdx[plane]));
      dzdy = longint'($signed(record.dzdy[plane]));
    end

    // interpolate, round down and clamp
    s = longint'(x) * dzdx + longint'(y) * dzdy;
    v = z0 + ((s + 128) >>> 8) + residual;
    if (v == -1)
      just_below++;
    if (v == 64'sh100000000)
      just_above++;
    if (v < 0) begin
      clamped_low++;
      return 32'h0;
    end
    if (v > 64'sh0FFFFFFFF) begin
      clamped_high++;
      return 32'hFFFFFFFF;
    end
    return v[31:0];
  endfunction

  // Write a completed tile into a slot
  function void apply_tile(int slot, dtl_tile_record record);
    int x;
    int y;
    for (int lane = 0; lane < 4; lane++)
      for (int j = 0; j < 256; j++) begin
        pixel_position(lane, j, x, y);
        pixel[slot][32*y + x] = depth(record, lane, j);
        known[slot][32*y + x] = 1'b1;
      end
  endfunction

  // Find the tile position of pixel i of a quad
  static function int quad_pixel(int lane, bit [5:0] quad, int i);
    int x;
    int y;
    pixel_position(lane, {quad, i[1:0]}, x, y);
    return 32*y + x;
  endfunction

  function void ds_write(int lane, int slot, bit [5:0] quad, bit [127:0] data, bit [3:0] mask);
    int n;
    for (int i = 0; i < 4; i++)
      if (mask[i]) begin
        n = quad_pixel(lane, quad, i);
        pixel[slot][n] = data[32*i +: 32];
        known[slot][n] = 1'b1;
      end
  endfunction

  // Build the expected pixel pair of one bank word of a lane
  function void bank_word(int lane, int bank, bit [6:0] address,
                          output bit [63:0] data, output bit [1:0] pair_known);
    bit [1:0] slot;
    bit [2:0] quad_y;
    bit [2:0] quad_x;
    bit row;
    int n;
    slot = address[6:5];
    quad_y = address[4:2];
    quad_x = {address[1:0], bank[1]};
    row = bank[0];
    for (int col = 0; col < 2; col++) begin
      n = quad_pixel(lane, {quad_y, quad_x}, 2*int'(row) + col);
      data[32*col +: 32] = pixel[slot][n];
      pair_known[col] = known[slot][n];
    end
  endfunction

  // Assemble the expected read data of a quad from its two bank words
  function void read_quad(int lane, int slot, bit [5:0] quad,
                          output bit [127:0] data, output bit [3:0] quad_known);
    bit [2:0] quad_y;
    bit [2:0] quad_x;
    bit [63:0] pair;
    bit [1:0] pair_known;
    quad_y = quad[5:3];
    quad_x = quad[2:0];
    for (int row = 0; row < 2; row++) begin
      bank_word(lane, 2*int'(quad_x[0]) + row, {2'(slot), quad_y, quad_x[2:1]}, pair, pair_known);
      data[64*row +: 64] = pair;
      quad_known[2*row +: 2] = pair_known;
    end
  endfunction

endclass
