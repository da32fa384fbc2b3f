module tmu_tap_addrgen
  import tmu_pkg::*;
#(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [87:0]         in_hx,
  input  logic [87:0]         in_hy,
  input  logic [23:0]         in_delta_x,
  input  logic [23:0]         in_delta_y,
  input  logic [3:0]          in_level,
  input  logic [63:0]         in_slot_info,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [447:0]        out_line,
  output logic [15:0]         out_macro,
  output logic [31:0]         out_word,
  output logic [63:0]         out_texel,
  output logic [143:0]        out_weight,
  output logic [TAG_BITS-1:0] out_tag
);

  // format classes: RGBA8 (4 x 4 tile), BC1/BC4 (16 x 8), BC3/BC5 (8 x 8)
  localparam logic [1:0] CLASS_TEXEL = 2'd0;
  localparam logic [1:0] CLASS_HALF = 2'd1;
  localparam logic [1:0] CLASS_FULL = 2'd2;

  // stage A: positions at level l, level geometry, level offset terms
  logic [2:0] format;
  logic [3:0] finer;
  logic       coarser;
  logic [1:0] format_class;
  logic [2:0] tile_width_log;
  logic [2:0] tile_height_log;
  logic [3:0] width_log;
  logic [3:0] height_log;
  logic [3:0] columns_log;

  assign format = in_slot_info[SLOT_FORMAT_LSB +: 3];
  assign finer = in_slot_info[SLOT_LEVEL_LSB +: 4];
  assign coarser = in_level != finer;

  always_comb begin
    logic [3:0] log_width;
    logic [3:0] log_height;

    case (format)
      FMT_BC1, FMT_BC4: format_class = CLASS_HALF;
      FMT_BC3, FMT_BC5: format_class = CLASS_FULL;
      default: format_class = CLASS_TEXEL;
    endcase
    tile_width_log = (format_class == CLASS_HALF) ? 3'd4 : (format_class == CLASS_FULL) ? 3'd3 : 3'd2;
    tile_height_log = (format_class == CLASS_TEXEL) ? 3'd2 : 3'd3;
    log_width = in_slot_info[SLOT_LOG_WIDTH_LSB +: 4];
    log_height = in_slot_info[SLOT_LOG_HEIGHT_LSB +: 4];
    width_log = (log_width > in_level) ? log_width - in_level : 4'd0;
    height_log = (log_height > in_level) ? log_height - in_level : 4'd0;
    columns_log = (width_log > 4'(tile_width_log)) ? width_log - 4'(tile_width_log) : 4'd0;
  end

  // O_l is a sum of distinct powers of two plus one for each level of a single line
  logic [20:0] offset_bits;
  logic [3:0]  offset_ones;

  always_comb begin
    logic signed [5:0] across;
    logic signed [5:0] down;
    logic [4:0] lines_log;

    across = signed'({2'd0, in_slot_info[SLOT_LOG_WIDTH_LSB +: 4]}) - signed'({3'd0, tile_width_log});
    down = signed'({2'd0, in_slot_info[SLOT_LOG_HEIGHT_LSB +: 4]}) - signed'({3'd0, tile_height_log});
    offset_bits = 21'd0;
    offset_ones = 4'd0;
    for (int j = 0; j < 12; j++) begin
      lines_log = ((across > 6'(j)) ? 5'(across - 6'(j)) : 5'd0) + ((down > 6'(j)) ? 5'(down - 6'(j)) : 5'd0);
      if (4'(j) < in_level) begin
        if (lines_log == 5'd0)
          offset_ones = offset_ones + 4'd1;
        else
          offset_bits = offset_bits | (21'd1 << lines_log);
      end
    end
  end

  logic [16:0] a_cell [8];
  logic [7:0]  a_fraction [8];

  for (genvar c = 0; c < 8; c++) begin : g_position
    logic signed [21:0] h;
    logic signed [23:0] delta;
    logic signed [24:0] position;

    assign h = signed'((c % 2 == 1) ? in_hy[22*(c/2) +: 22] : in_hx[22*(c/2) +: 22]);
    assign delta = signed'((c % 2 == 1) ? in_delta_y : in_delta_x);
    assign position = 25'(h >>> coarser) + 25'(delta >>> in_level) - 25'sd128;
    assign a_cell[c] = 17'(position >>> 8);
    assign a_fraction[c] = position[7:0];
  end

  logic                a_valid;
  logic [16:0]         ra_cell [8];
  logic [7:0]          ra_fraction [8];
  logic [1:0]          ra_class;
  logic [2:0]          ra_tile_width_log;
  logic [2:0]          ra_tile_height_log;
  logic [3:0]          ra_width_log;
  logic [3:0]          ra_height_log;
  logic [3:0]          ra_columns_log;
  logic                ra_clamp_u;
  logic                ra_clamp_v;
  logic [27:0]         ra_base;
  logic [20:0]         ra_offset_bits;
  logic [3:0]          ra_offset_ones;
  logic [TAG_BITS-1:0] ra_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    ra_cell <= a_cell;
    ra_fraction <= a_fraction;
    ra_class <= format_class;
    ra_tile_width_log <= tile_width_log;
    ra_tile_height_log <= tile_height_log;
    ra_width_log <= width_log;
    ra_height_log <= height_log;
    ra_columns_log <= columns_log;
    ra_clamp_u <= in_slot_info[SLOT_CLAMP_U_BIT];
    ra_clamp_v <= in_slot_info[SLOT_CLAMP_V_BIT];
    ra_base <= in_slot_info[SLOT_BASE_LSB +: 28];
    ra_offset_bits <= offset_bits;
    ra_offset_ones <= offset_ones;
    ra_tag <= in_tag;
  end

  // stage B: wrap or clamp both taps of each axis, split into line and place, bilinear weights
  logic [27:0] b_level_base;
  logic [9:0]  b_column [4][2];
  logic [3:0]  b_ix [4][2];
  logic [20:0] b_row [4][2];
  logic [2:0]  b_iy [4][2];
  logic [8:0]  b_w00 [4];
  logic [8:0]  b_w10 [4];
  logic [8:0]  b_left [4];

  assign b_level_base = ra_base + 28'(ra_offset_bits) + 28'(ra_offset_ones);

  for (genvar c = 0; c < 8; c++) begin : g_wrap
    localparam int P = c / 2;
    logic        clamp;
    logic [3:0]  size_log;
    logic [17:0] limit;

    assign clamp = (c % 2 == 1) ? ra_clamp_v : ra_clamp_u;
    assign size_log = (c % 2 == 1) ? ra_height_log : ra_width_log;
    assign limit = 18'h3ffff << size_log;

    for (genvar t = 0; t < 2; t++) begin : g_tap
      logic [17:0] coord;
      logic [11:0] wrapped;

      assign coord = {ra_cell[c][16], ra_cell[c]} + 18'(t);

      always_comb begin
        if (!clamp)
          wrapped = 12'(coord & ~limit);
        else if (coord[17])
          wrapped = 12'd0;
        else if ((coord & limit) != 18'd0)
          wrapped = 12'(~limit);
        else
          wrapped = 12'(coord);
      end

      if (c % 2 == 0) begin : g_x
        assign b_column[P][t] = 10'(wrapped >> ra_tile_width_log);
        assign b_ix[P][t] = 4'(wrapped & ~(12'hfff << ra_tile_width_log));
      end else begin : g_y
        assign b_row[P][t] = 21'(wrapped >> ra_tile_height_log) << ra_columns_log;
        assign b_iy[P][t] = 3'(wrapped & ~(12'hfff << ra_tile_height_log));
      end
    end
  end

  // w00 = (a g + 128) >> 8 and w10 = (fu g + 128) >> 8 from the single product a g
  for (genvar p = 0; p < 4; p++) begin : g_weight
    logic [8:0]  across;
    logic [8:0]  down;
    logic [16:0] product;

    assign across = 9'd256 - 9'(ra_fraction[2*p]);
    assign down = 9'd256 - 9'(ra_fraction[2*p+1]);
    assign product = across * down;
    assign b_w00[p] = 9'((product + 17'd128) >> 8);
    assign b_w10[p] = down - 9'((product + 17'd127) >> 8);
    assign b_left[p] = across;
  end

  logic                b_valid;
  logic [27:0]         rb_level_base;
  logic [9:0]          rb_column [4][2];
  logic [3:0]          rb_ix [4][2];
  logic [20:0]         rb_row [4][2];
  logic [2:0]          rb_iy [4][2];
  logic [8:0]          rb_w00 [4];
  logic [8:0]          rb_w10 [4];
  logic [8:0]          rb_left [4];
  logic [7:0]          rb_right [4];
  logic [3:0]          rb_odd_x;
  logic [3:0]          rb_odd_y;
  logic [1:0]          rb_class;
  logic [TAG_BITS-1:0] rb_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    rb_level_base <= b_level_base;
    rb_column <= b_column;
    rb_ix <= b_ix;
    rb_row <= b_row;
    rb_iy <= b_iy;
    rb_w00 <= b_w00;
    rb_w10 <= b_w10;
    rb_left <= b_left;
    for (int p = 0; p < 4; p++) begin
      rb_right[p] <= ra_fraction[2*p];
      rb_odd_x[p] <= ra_cell[2*p][0];
      rb_odd_y[p] <= ra_cell[2*p+1][0];
    end
    rb_class <= ra_class;
    rb_tag <= ra_tag;
  end

  // stage C: the 16 taps, bank b lane j at index 4b + j
  logic [447:0] c_line;
  logic [15:0]  c_macro;
  logic [31:0]  c_word;
  logic [63:0]  c_texel;
  logic [143:0] c_weight;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_lane
      localparam int I = 4 * b + j;
      logic       step_x;
      logic       step_y;
      logic [3:0] ix;
      logic [2:0] iy;
      logic [2:0] word;

      assign step_x = rb_odd_x[j] ^ (b % 2 == 1);
      assign step_y = rb_odd_y[j] ^ (b / 2 == 1);
      assign ix = rb_ix[j][step_x];
      assign iy = rb_iy[j][step_y];
      assign c_line[28*I +: 28] = rb_level_base + 28'(rb_row[j][step_y] | 21'(rb_column[j][step_x]));

      always_comb begin
        case (rb_class)
          CLASS_HALF: begin
            word = {iy[2], ix[3:2]};
            c_texel[4*I +: 4] = {iy[1:0], ix[1:0]};
          end
          CLASS_FULL: begin
            word = {iy[2], ix[2], 1'b0};
            c_texel[4*I +: 4] = {iy[1:0], ix[1:0]};
          end
          default: begin
            word = {iy[0], ix[0], iy[1]};
            c_texel[4*I +: 4] = {3'd0, ix[1]};
          end
        endcase
        case ({step_y, step_x})
          2'b00: c_weight[9*I +: 9] = rb_w00[j];
          2'b01: c_weight[9*I +: 9] = rb_w10[j];
          2'b10: c_weight[9*I +: 9] = rb_left[j] - rb_w00[j];
          default: c_weight[9*I +: 9] = 9'(rb_right[j]) - rb_w10[j];
        endcase
      end

      assign c_macro[I] = word[0] ^ word[2];
      assign c_word[2*I +: 2] = word[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    out_line <= c_line;
    out_macro <= c_macro;
    out_word <= c_word;
    out_texel <= c_texel;
    out_weight <= c_weight;
    out_tag <= rb_tag;
  end

  // a group is at the quad's finer level or the next one
  always_ff @(posedge clk) begin
    if (rst_n && in_valid)
      assert (in_level == finer || in_level == finer + 4'd1);
  end

endmodule
