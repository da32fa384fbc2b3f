module tmu_front
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_coord,
  input  logic [63:0]  in_desc,

  output logic         q_wr_valid,
  input  logic         q_wr_ready,
  output logic [127:0] q_wr_data,

  input  logic         slot_free_valid,
  input  logic [4:0]   slot_free_id,
  output logic         slot_take,
  output logic [63:0]  slot_info,

  output logic         idle
);

  // clamped descriptor fields in slot word order, slot_info[46:0]
  localparam int TEX_BITS = SLOT_LEVEL_LSB;

  // coordinate c = 2p + axis, axis 0 is u (x), 1 is v (y)
  localparam int COORDS = 2 * PIXELS;

  logic adv;

  // descriptor clamp
  logic [2:0] desc_format;
  logic [3:0] desc_log_width;
  logic [3:0] desc_log_height;
  logic [3:0] desc_levels;
  logic [1:0] desc_filter;
  logic [4:0] desc_max_aniso;
  logic [TEX_BITS-1:0] desc_tex;

  always_comb begin
    desc_format = in_desc[DESC_FORMAT_LSB +: 3];
    if (desc_format > FMT_BC5)
      desc_format = FMT_RGBA8;
    desc_log_width = in_desc[DESC_LOG_WIDTH_LSB +: 4];
    if (desc_log_width > 4'd12)
      desc_log_width = 4'd12;
    desc_log_height = in_desc[DESC_LOG_HEIGHT_LSB +: 4];
    if (desc_log_height > 4'd12)
      desc_log_height = 4'd12;
    desc_levels = in_desc[DESC_LEVELS_LSB +: 4];
    if (desc_levels == 4'd0)
      desc_levels = 4'd1;
    else if (desc_levels > 4'd13)
      desc_levels = 4'd13;
    desc_filter = in_desc[DESC_FILTER_LSB +: 2];
    if (desc_filter == 2'd3)
      desc_filter = FILTER_ANISO;
    desc_max_aniso = in_desc[DESC_MAX_ANISO_LSB +: 5];
    if (desc_max_aniso == 5'd0)
      desc_max_aniso = 5'd1;
    else if (desc_max_aniso > 5'd16)
      desc_max_aniso = 5'd16;
    desc_tex = {desc_filter, in_desc[DESC_CLAMP_V_BIT], in_desc[DESC_CLAMP_U_BIT], desc_levels,
                desc_log_height, desc_log_width, desc_format, in_desc[DESC_BASE_LSB +: 28]};
  end

  // stage 0: fp32 exponent against the scale 2^(log size + 8)
  logic        pre_sign [COORDS];
  logic [23:0] pre_mag [COORDS];
  logic [4:0]  pre_shift [COORDS];
  logic        pre_sat [COORDS];
  logic        pre_nan [COORDS];

  for (genvar c = 0; c < COORDS; c++) begin : g_pre
    logic [31:0] word;
    logic [7:0]  exponent;
    logic [8:0]  total;

    assign word = in_coord[32*c +: 32];
    assign exponent = word[30:23];
    assign total = {1'b0, exponent | {7'd0, exponent == 8'd0}}
                 + {5'd0, (c % 2 == 1) ? desc_log_height : desc_log_width} + 9'd8;

    always_comb begin
      pre_sign[c] = word[31];
      pre_mag[c] = {exponent != 8'd0, word[22:0]};
      pre_nan[c] = exponent == 8'hff && word[22:0] != 23'd0;
      pre_sat[c] = (exponent == 8'hff) ? word[22:0] == 23'd0 : total >= 9'd150;
      pre_shift[c] = (total <= 9'd126) ? 5'd24 : 5'(9'd150 - total);
    end
  end

  // align the mantissa
  // X is kept as J plus a carry, which stage 1 adds, to keep the negation out of this stage.
  logic [23:0] pre_j [COORDS];
  logic        pre_carry [COORDS];

  for (genvar c = 0; c < COORDS; c++) begin : g_align
    logic [23:0] shifted;
    logic        sticky;

    assign shifted = pre_mag[c] >> pre_shift[c];
    assign sticky = (pre_mag[c] & ~(24'hffffff << pre_shift[c])) != 24'd0;

    always_comb begin
      if (pre_sat[c])
        pre_j[c] = pre_sign[c] ? 24'h800000 : 24'h7fffff;
      else if (pre_nan[c])
        pre_j[c] = 24'd0;
      else
        pre_j[c] = pre_sign[c] ? ~shifted : shifted;
      pre_carry[c] = !pre_sat[c] && !pre_nan[c] && pre_sign[c] && !sticky;
    end
  end

  // skid entry, so that in_ready comes from a register
  logic                skid_valid;
  logic [23:0]         skid_j [COORDS];
  logic                skid_carry [COORDS];
  logic [TEX_BITS-1:0] skid_tex;
  logic [4:0]          skid_max_aniso;
  logic [7:0]          skid_lod_bias;

  logic take;
  assign in_ready = !skid_valid;
  assign take = in_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (adv)
      skid_valid <= 1'b0;
    else if (take)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_j <= pre_j;
      skid_carry <= pre_carry;
      skid_tex <= desc_tex;
      skid_max_aniso <= desc_max_aniso;
      skid_lod_bias <= in_desc[DESC_LOD_BIAS_LSB +: 8];
    end
  end

  logic                r0_valid;
  logic [23:0]         r0_j [COORDS];
  logic                r0_carry [COORDS];
  logic [TEX_BITS-1:0] r0_tex;
  logic [4:0]          r0_max_aniso;
  logic [7:0]          r0_lod_bias;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r0_valid <= 1'b0;
    else if (adv)
      r0_valid <= skid_valid || take;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      r0_j <= skid_valid ? skid_j : pre_j;
      r0_carry <= skid_valid ? skid_carry : pre_carry;
      r0_tex <= skid_valid ? skid_tex : desc_tex;
      r0_max_aniso <= skid_valid ? skid_max_aniso : desc_max_aniso;
      r0_lod_bias <= skid_valid ? skid_lod_bias : in_desc[DESC_LOD_BIAS_LSB +: 8];
    end
  end

  // stage 1: wrap reduction, derivatives, their magnitudes, p_max, p_min and the major axis
  logic [21:0] s1_xr [COORDS];

  for (genvar c = 0; c < COORDS; c++) begin : g_wrap
    logic [23:0] x;
    logic [3:0]  log_size;
    logic        clamp;
    logic [23:0] mask;

    assign x = r0_j[c] + 24'(r0_carry[c]);
    assign log_size = (c % 2 == 1) ? r0_tex[SLOT_LOG_HEIGHT_LSB +: 4] : r0_tex[SLOT_LOG_WIDTH_LSB +: 4];
    assign clamp = (c % 2 == 1) ? r0_tex[SLOT_CLAMP_V_BIT] : r0_tex[SLOT_CLAMP_U_BIT];
    assign mask = ~(24'hffffff << (5'(log_size) + 5'd8));

    always_comb begin
      if (!clamp)
        s1_xr[c] = 22'(x & mask);
      else if (x[23:21] == 3'b000 || x[23:21] == 3'b111)
        s1_xr[c] = x[21:0];
      else
        s1_xr[c] = x[23] ? 22'h200000 : 22'h1fffff;
    end
  end

  // derivative k: dux, dvx, duy, dvy as the difference of coordinates hi and lo
  localparam int DIFF_HI [4] = '{2, 3, 4, 5};
  localparam int DIFF_LO [4] = '{0, 1, 0, 1};

  logic [24:0] s1_diff [4];
  logic [23:0] s1_size [4];

  for (genvar k = 0; k < 4; k++) begin : g_diff
    logic [24:0] hi;
    logic [24:0] lo;
    logic [24:0] forward;
    logic [23:0] backward;

    assign hi = {r0_j[DIFF_HI[k]][23], r0_j[DIFF_HI[k]]};
    assign lo = {r0_j[DIFF_LO[k]][23], r0_j[DIFF_LO[k]]};
    assign forward = hi + ~lo + 25'(r0_carry[DIFF_HI[k]]) + 25'(!r0_carry[DIFF_LO[k]]);
    assign backward = 24'(lo + ~hi + 25'(r0_carry[DIFF_LO[k]]) + 25'(!r0_carry[DIFF_HI[k]]));
    assign s1_diff[k] = forward;
    assign s1_size[k] = forward[24] ? backward : 24'(forward);
  end

  logic        s1_major_x;
  logic [23:0] s1_pmax;
  logic [23:0] s1_pmin;
  logic [24:0] s1_major [2];

  always_comb begin
    logic ge_x;
    logic ge_y;
    logic [23:0] len_x;
    logic [23:0] len_y;

    ge_x = s1_size[0] >= s1_size[1];
    ge_y = s1_size[2] >= s1_size[3];
    len_x = ge_x ? s1_size[0] : s1_size[1];
    len_y = ge_y ? s1_size[2] : s1_size[3];
    case ({ge_x, ge_y})
      2'b11: s1_major_x = s1_size[0] >= s1_size[2];
      2'b10: s1_major_x = s1_size[0] >= s1_size[3];
      2'b01: s1_major_x = s1_size[1] >= s1_size[2];
      default: s1_major_x = s1_size[1] >= s1_size[3];
    endcase
    s1_pmax = s1_major_x ? len_x : len_y;
    s1_pmin = s1_major_x ? len_y : len_x;
    s1_major[0] = s1_major_x ? s1_diff[0] : s1_diff[2];
    s1_major[1] = s1_major_x ? s1_diff[1] : s1_diff[3];
  end

  logic                r1_valid;
  logic [21:0]         r1_xr [COORDS];
  logic [23:0]         r1_pmax;
  logic [23:0]         r1_pmin;
  logic [24:0]         r1_major [2];
  logic [TEX_BITS-1:0] r1_tex;
  logic [4:0]          r1_max_aniso;
  logic [7:0]          r1_lod_bias;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else if (adv)
      r1_valid <= r0_valid;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      r1_xr <= s1_xr;
      r1_pmax <= s1_pmax;
      r1_pmin <= s1_pmin;
      r1_major <= s1_major;
      r1_tex <= r0_tex;
      r1_max_aniso <= r0_max_aniso;
      r1_lod_bias <= r0_lod_bias;
    end
  end

  // stage 2: anisotropy ratio, its reciprocal R(N) and log2a(p_max)
  logic [16:1] s2_reach;

  for (genvar n = 1; n <= 16; n++) begin : g_reach
    assign s2_reach[n] = 28'(r1_pmin) * 28'(n) >= 28'(r1_pmax);
  end

  logic [4:0]  s2_ratio;
  logic [15:0] s2_recip;
  logic [12:0] s2_log;
  logic        s2_zero;

  always_comb begin
    logic [4:0] lead;

    s2_ratio = r1_max_aniso;
    for (int n = 16; n >= 1; n--)
      if (s2_reach[n] && 5'(n) <= r1_max_aniso)
        s2_ratio = 5'(n);
    if (r1_tex[SLOT_FILTER_LSB +: 2] != FILTER_ANISO)
      s2_ratio = 5'd1;

    // R(1) is unused and left 0, so the probe step of a 1:1 quad is 0
    case (s2_ratio)
      5'd2: s2_recip = 16'd32768;
      5'd3: s2_recip = 16'd21845;
      5'd4: s2_recip = 16'd16384;
      5'd5: s2_recip = 16'd13107;
      5'd6: s2_recip = 16'd10923;
      5'd7: s2_recip = 16'd9362;
      5'd8: s2_recip = 16'd8192;
      5'd9: s2_recip = 16'd7282;
      5'd10: s2_recip = 16'd6554;
      5'd11: s2_recip = 16'd5958;
      5'd12: s2_recip = 16'd5461;
      5'd13: s2_recip = 16'd5041;
      5'd14: s2_recip = 16'd4681;
      5'd15: s2_recip = 16'd4369;
      5'd16: s2_recip = 16'd4096;
      default: s2_recip = 16'd0;
    endcase

    lead = 5'd0;
    for (int b = 1; b < 24; b++)
      if (r1_pmax[b])
        lead = 5'(b);
    s2_log = {lead - 5'd8, 8'((r1_pmax << (5'd23 - lead)) >> 15)};
    s2_zero = r1_pmax == 24'd0;
  end

  logic                r2_valid;
  logic [21:0]         r2_xr [COORDS];
  logic [24:0]         r2_major [2];
  logic [4:0]          r2_ratio;
  logic [15:0]         r2_recip;
  logic [12:0]         r2_log;
  logic                r2_zero;
  logic [TEX_BITS-1:0] r2_tex;
  logic [7:0]          r2_lod_bias;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else if (adv)
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      r2_xr <= r1_xr;
      r2_major <= r1_major;
      r2_ratio <= s2_ratio;
      r2_recip <= s2_recip;
      r2_log <= s2_log;
      r2_zero <= s2_zero;
      r2_tex <= r1_tex;
      r2_lod_bias <= r1_lod_bias;
    end
  end

  // stage 3: lambda, d * R(N) as two byte products, the probe step s and the level selection
  logic signed [13:0] s3_lambda;
  logic signed [33:0] s3_low [2];
  logic signed [33:0] s3_high [2];

  always_comb begin
    logic [10:0] ratio_log;

    // log2a(N * 256)
    case (r2_ratio)
      5'd2: ratio_log = 11'd256;
      5'd3: ratio_log = 11'd384;
      5'd4: ratio_log = 11'd512;
      5'd5: ratio_log = 11'd576;
      5'd6: ratio_log = 11'd640;
      5'd7: ratio_log = 11'd704;
      5'd8: ratio_log = 11'd768;
      5'd9: ratio_log = 11'd800;
      5'd10: ratio_log = 11'd832;
      5'd11: ratio_log = 11'd864;
      5'd12: ratio_log = 11'd896;
      5'd13: ratio_log = 11'd928;
      5'd14: ratio_log = 11'd960;
      5'd15: ratio_log = 11'd992;
      5'd16: ratio_log = 11'd1024;
      default: ratio_log = 11'd0;
    endcase
    s3_lambda = 14'(signed'(r2_log)) - 14'(ratio_log) + (14'(signed'(r2_lod_bias)) <<< 4);
  end

  for (genvar a = 0; a < 2; a++) begin : g_step_product
    assign s3_low[a] = signed'(r2_major[a]) * signed'({1'b0, r2_recip[7:0]});
    assign s3_high[a] = signed'(r2_major[a]) * signed'({1'b0, r2_recip[15:8]});
  end

  logic signed [23:0] s3_step [2];
  logic [3:0]         s3_level;
  logic [7:0]         s3_fraction;

  for (genvar a = 0; a < 2; a++) begin : g_step
    logic signed [41:0] product;

    assign product = (42'(s3_high[a]) <<< 8) + 42'(s3_low[a]);
    assign s3_step[a] = 24'(product >>> 16);
  end

  always_comb begin
    logic [3:0] maxlev;
    logic signed [14:0] biased;
    logic signed [6:0] nearest;
    logic signed [5:0] floor_level;

    maxlev = r2_tex[SLOT_LEVELS_LSB +: 4] - 4'd1;
    biased = 15'(s3_lambda) + 15'sd128;
    nearest = 7'(biased >>> 8);
    floor_level = s3_lambda[13:8];
    s3_level = 4'd0;
    s3_fraction = 8'd0;
    if (r2_tex[SLOT_FILTER_LSB +: 2] == FILTER_BILINEAR) begin
      if (r2_zero || nearest < 0)
        s3_level = 4'd0;
      else if (nearest > signed'({3'd0, maxlev}))
        s3_level = maxlev;
      else
        s3_level = nearest[3:0];
    end else if (!r2_zero && s3_lambda >= 0) begin
      if (floor_level >= signed'({2'd0, maxlev})) begin
        s3_level = maxlev;
      end else begin
        s3_level = floor_level[3:0];
        s3_fraction = s3_lambda[7:0];
      end
    end
  end

  logic                r3_valid;
  logic [21:0]         r3_xr [COORDS];
  logic signed [23:0]  r3_step [2];
  logic [4:0]          r3_ratio;
  logic [3:0]          r3_level;
  logic [7:0]          r3_fraction;
  logic [TEX_BITS-1:0] r3_tex;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r3_valid <= 1'b0;
    else if (adv)
      r3_valid <= r2_valid;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      r3_xr <= r2_xr;
      r3_step <= s3_step;
      r3_ratio <= r2_ratio;
      r3_level <= s3_level;
      r3_fraction <= s3_fraction;
      r3_tex <= r2_tex;
    end
  end

  // stage 4: P_p = Xr_p + o_0, with o_0 = floor((1 - N) s / 2), as (2 Xr_p - (N - 1) s) >> 1
  logic [21:0] s4_pos [COORDS];

  for (genvar a = 0; a < 2; a++) begin : g_offset_axis
    logic signed [28:0] spread;

    assign spread = signed'({1'b0, 4'(r3_ratio - 5'd1)}) * r3_step[a];

    for (genvar p = 0; p < PIXELS; p++) begin : g_offset
      logic signed [28:0] twice;
      logic signed [27:0] sum;

      assign twice = (29'(signed'(r3_xr[2*p+a])) <<< 1) - spread;
      assign sum = 28'(twice >>> 1);

      always_comb begin
        if (sum > 28'sh1fffff)
          s4_pos[2*p+a] = 22'h1fffff;
        else if (sum < -28'sh200000)
          s4_pos[2*p+a] = 22'h200000;
        else
          s4_pos[2*p+a] = sum[21:0];
      end
    end
  end

  logic                r4_valid;
  logic [21:0]         r4_pos [COORDS];
  logic signed [23:0]  r4_step [2];
  logic [4:0]          r4_ratio;
  logic [3:0]          r4_level;
  logic [7:0]          r4_fraction;
  logic [TEX_BITS-1:0] r4_tex;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r4_valid <= 1'b0;
    else if (adv)
      r4_valid <= r3_valid;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      r4_pos <= s4_pos;
      r4_step <= r3_step;
      r4_ratio <= r3_ratio;
      r4_level <= r3_level;
      r4_fraction <= r3_fraction;
      r4_tex <= r3_tex;
    end
  end

  // stage 5: H_p = P_p >> L and the short header test on D_p = H_p - H_0
  logic [21:0] s5_h [COORDS];
  logic [5:0]  s5_near;
  logic        s5_long;
  logic [4:0]  s5_left;

  for (genvar c = 0; c < COORDS; c++) begin : g_level_shift
    assign s5_h[c] = 22'(signed'(r4_pos[c]) >>> r4_level);
  end

  for (genvar c = 2; c < COORDS; c++) begin : g_near
    logic [22:0] d;

    assign d = {s5_h[c][21], s5_h[c]} - {s5_h[c%2][21], s5_h[c%2]};
    assign s5_near[c-2] = 12'(d >> 11) == 12'h000 || 12'(d >> 11) == 12'hfff;
  end

  assign s5_long = !(&s5_near);
  assign s5_left = r4_ratio - 5'd1 + 5'(s5_long);

  // stage F: the sequencer's quad
  logic                f_valid;
  logic [21:0]         f_h [COORDS];
  logic signed [23:0]  f_step [2];
  logic                f_long;
  logic [4:0]          f_left;
  logic [1:0]          f_index;
  logic [63:0]         f_slot_info;

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_valid <= 1'b0;
    else if (adv)
      f_valid <= r4_valid;
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      f_h <= s5_h;
      f_step <= r4_step;
      f_long <= s5_long;
      f_slot_info <= {r4_ratio, r4_fraction, r4_level, r4_tex};
    end
  end

  // entry sequencing
  logic e_valid;
  logic e_header;
  logic e_fire;
  logic emit;
  logic f_last;

  assign e_fire = q_wr_valid && q_wr_ready;
  assign emit = f_valid && (!e_valid || e_fire);
  assign f_last = f_left == 5'd0;
  assign adv = !f_valid || (emit && f_last);

  // f_index is 0 for the header, 1 for the extension, 2 for probes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_left <= 5'd0;
      f_index <= 2'd0;
    end else if (adv) begin
      f_left <= s5_left;
      f_index <= 2'd0;
    end else if (emit) begin
      f_left <= f_left - 5'd1;
      f_index <= (f_index == 2'd0 && f_long) ? 2'd1 : 2'd2;
    end
  end

  // probe offsets k * s, kept wide so that each one saturates alone
  logic signed [25:0] delta [2];
  logic [23:0]        delta_sat [2];

  for (genvar a = 0; a < 2; a++) begin : g_delta
    always_ff @(posedge clk) begin
      if (emit && f_index == 2'd0)
        delta[a] <= 26'(f_step[a]);
      else if (emit && f_index == 2'd2)
        delta[a] <= delta[a] + 26'(f_step[a]);
    end

    always_comb begin
      if (delta[a] > 26'sh7fffff)
        delta_sat[a] = 24'h7fffff;
      else if (delta[a] < -26'sh800000)
        delta_sat[a] = 24'h800000;
      else
        delta_sat[a] = delta[a][23:0];
    end
  end

  // entry words, slot field left zero
  logic [127:0] entry;

  always_comb begin
    logic [11:0] dx [1:3];
    logic [11:0] dy [1:3];

    for (int p = 1; p < PIXELS; p++) begin
      dx[p] = f_h[2*p][11:0] - f_h[0][11:0];
      dy[p] = f_h[2*p+1][11:0] - f_h[1][11:0];
    end
    if (f_index == 2'd2)
      entry = {72'd0, f_last, 5'd0, delta_sat[1], delta_sat[0], ENTRY_PROBE};
    else if (f_index == 2'd1)
      entry = {32'd0, f_last, 5'd0, f_h[7], f_h[6], f_h[5], f_h[4], ENTRY_EXTENSION};
    else if (f_long)
      entry = {32'd0, f_last, 5'd0, f_h[3], f_h[2], f_h[1], f_h[0], ENTRY_LONG};
    else
      entry = {4'd0, f_last, 5'd0, dy[3], dx[3], dy[2], dx[2], dy[1], dx[1], f_h[1], f_h[0], ENTRY_SHORT};
  end

  // output entry register
  logic [127:0] e_data;
  logic [63:0]  e_slot_info;
  logic [4:0]   quad_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else if (emit)
      e_valid <= 1'b1;
    else if (e_fire)
      e_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      e_data <= entry;
      e_header <= f_index == 2'd0;
      e_slot_info <= f_slot_info;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take)
      quad_slot <= slot_free_id;
  end

  // the slot id joins the entry here: the next free slot is known only in the header's cycle
  logic [4:0] entry_slot;

  assign entry_slot = e_header ? slot_free_id : quad_slot;
  assign q_wr_valid = e_valid && (!e_header || slot_free_valid);
  assign slot_take = e_valid && e_header && slot_free_valid && q_wr_ready;
  assign slot_info = e_slot_info;

  always_comb begin
    q_wr_data = e_data;
    case (e_data[1:0])
      ENTRY_SHORT: q_wr_data[122:118] = entry_slot;
      ENTRY_PROBE: q_wr_data[54:50] = entry_slot;
      default: q_wr_data[94:90] = entry_slot;
    endcase
  end

  // idle from the next state of every valid bit
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !(take || skid_valid || r0_valid || r1_valid || r2_valid || r3_valid || r4_valid || !adv || emit
                || (e_valid && !e_fire));
  end

endmodule
