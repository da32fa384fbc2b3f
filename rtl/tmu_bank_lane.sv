module tmu_bank_lane (
  input  logic        clk,
  input  logic [63:0] in_word0,
  input  logic [63:0] in_word1,
  input  logic [2:0]  in_format,
  input  logic        in_macro,
  input  logic        in_color_macro,
  input  logic [3:0]  in_texel,
  input  logic [8:0]  in_weight,
  output logic [63:0] out_product
);

  import tmu_pkg::*;

  // every palette entry is low + floor(delta * scale / 2^11), with low the
  // smaller endpoint and scale m/d of 2^11 rounded up. these scales give the
  // truncating division exactly for every delta up to 255.
  localparam int SHIFT = 11;
  localparam logic [10:0] THIRD = 11'd683;
  localparam logic [10:0] TWO_THIRDS = 11'd1366;
  localparam logic [10:0] HALF = 11'd1024;

  localparam logic [1:0] PICK_NONE = 2'd0;
  localparam logic [1:0] PICK_THIRD = 2'd1;
  localparam logic [1:0] PICK_TWO_THIRDS = 2'd2;
  localparam logic [1:0] PICK_HALF = 2'd3;

  function automatic logic [10:0] sevenths(input logic [2:0] m);
    case (m)
      3'd1: sevenths = 11'd293;
      3'd2: sevenths = 11'd586;
      3'd3: sevenths = 11'd878;
      3'd4: sevenths = 11'd1171;
      3'd5: sevenths = 11'd1463;
      3'd6: sevenths = 11'd1756;
      default: sevenths = 11'd0;
    endcase
  endfunction

  function automatic logic [10:0] fifths(input logic [2:0] m);
    case (m)
      3'd1: fifths = 11'd410;
      3'd2: fifths = 11'd820;
      3'd3: fifths = 11'd1229;
      3'd4: fifths = 11'd1639;
      default: fifths = 11'd0;
    endcase
  endfunction

  function automatic logic [10:0] pick_scale(input logic [1:0] pick);
    case (pick)
      PICK_THIRD: pick_scale = THIRD;
      PICK_TWO_THIRDS: pick_scale = TWO_THIRDS;
      PICK_HALF: pick_scale = HALF;
      default: pick_scale = 11'd0;
    endcase
  endfunction

  // {e0 > e1, smaller endpoint, difference}
  // both differences are formed at once to keep the compare out of the subtractor path
  function automatic logic [16:0] order(input logic [7:0] e0, input logic [7:0] e1);
    logic [7:0] forward;
    logic [8:0] backward;
    forward = e0 - e1;
    backward = {1'b0, e1} - {1'b0, e0};
    order = backward[8] ? {1'b1, e1, forward} : {1'b0, e0, backward[7:0]};
  endfunction

  // bc1 entry {low, pick}
  function automatic logic [9:0] bc1_entry(input logic [7:0] e0, input logic [7:0] e1, input logic greater,
                                           input logic [7:0] smaller, input logic [1:0] index, input logic four);
    case (index)
      2'd0: bc1_entry = {e0, PICK_NONE};
      2'd1: bc1_entry = {e1, PICK_NONE};
      2'd2: bc1_entry = four ? {smaller, greater ? PICK_TWO_THIRDS : PICK_THIRD} : {smaller, PICK_HALF};
      default: bc1_entry = four ? {smaller, greater ? PICK_THIRD : PICK_TWO_THIRDS} : {8'd0, PICK_NONE};
    endcase
  endfunction

  // bc4 entry {low, scale}, eight values when a0 > a1
  function automatic logic [18:0] bc4_entry(input logic [7:0] a0, input logic [7:0] a1, input logic greater,
                                            input logic [7:0] smaller, input logic [2:0] index);
    if (index == 3'd0)
      bc4_entry = {a0, 11'd0};
    else if (index == 3'd1)
      bc4_entry = {a1, 11'd0};
    else if (greater)
      bc4_entry = {smaller, sevenths(3'd0 - index)};
    else if (index == 3'd6)
      bc4_entry = {8'd0, 11'd0};
    else if (index == 3'd7)
      bc4_entry = {8'd255, 11'd0};
    else
      bc4_entry = {smaller, fifths(index - 3'd1)};
  endfunction

  function automatic logic [7:0] interpolate(input logic [7:0] low, input logic [7:0] delta, input logic [10:0] scale);
    interpolate = 8'(({low, 11'd0} + 19'(delta) * 19'(scale)) >> SHIFT);
  endfunction

  // bc1 entries, a third of delta or of twice delta or a half
  function automatic logic [7:0] interpolate_bc1(input logic [7:0] low, input logic [7:0] delta,
                                                 input logic [1:0] pick);
    logic [8:0] thirds;
    logic [18:0] half;
    case (pick)
      PICK_THIRD: thirds = {1'b0, delta};
      PICK_TWO_THIRDS: thirds = {delta, 1'b0};
      default: thirds = 9'd0;
    endcase
    half = pick == PICK_HALF ? {1'b0, delta, 10'd0} : 19'd0;
    interpolate_bc1 = 8'(({low, 11'd0} + 19'(thirds) * 19'(THIRD) + half) >> SHIFT);
  endfunction

  // formats
  logic bc1;
  logic bc3;
  logic bc4;
  logic bc5;
  logic rgba;

  assign bc1 = in_format == FMT_BC1;
  assign bc3 = in_format == FMT_BC3;
  assign bc4 = in_format == FMT_BC4;
  assign bc5 = in_format == FMT_BC5;
  assign rgba = !(bc1 || bc3 || bc4 || bc5);

  // words of the texel
  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] color;
  logic [31:0] texel;

  assign first = in_macro ? in_word1 : in_word0;
  assign second = in_macro ? in_word0 : in_word1;
  assign color = in_color_macro ? in_word1 : in_word0;
  assign texel = in_texel[0] ? first[63:32] : first[31:0];

  // bc1 colors and mode
  logic [15:0] c0;
  logic [15:0] c1;
  logic [1:0] color_index;
  logic four;

  assign c0 = color[15:0];
  assign c1 = color[31:16];
  assign color_index = color[32 + 2 * in_texel +: 2];
  assign four = bc3 || (c0 > c1);

  logic [7:0] red0;
  logic [7:0] red1;
  logic [7:0] green0;
  logic [7:0] green1;
  logic [7:0] blue0;
  logic [7:0] blue1;

  assign red0 = {c0[15:11], c0[15:13]};
  assign red1 = {c1[15:11], c1[15:13]};
  assign green0 = {c0[10:5], c0[10:9]};
  assign green1 = {c1[10:5], c1[10:9]};
  assign blue0 = {c0[4:0], c0[4:2]};
  assign blue1 = {c1[4:0], c1[4:2]};

  // bc4 halves
  logic [2:0] first_index;
  logic [2:0] second_index;

  assign first_index = first[16 + 3 * in_texel +: 3];
  assign second_index = second[16 + 3 * in_texel +: 3];

  // channel endpoints, green from the second half in bc5
  logic [7:0] green_e0;
  logic [7:0] green_e1;

  assign green_e0 = bc5 ? second[7:0] : green0;
  assign green_e1 = bc5 ? second[15:8] : green1;

  logic [16:0] red_order;
  logic [16:0] green_order;
  logic [16:0] blue_order;
  logic [16:0] alpha_order;

  assign red_order = order(red0, red1);
  assign green_order = order(green_e0, green_e1);
  assign blue_order = order(blue0, blue1);
  assign alpha_order = order(first[7:0], first[15:8]);

  logic [9:0] red_bc1;
  logic [9:0] green_bc1;
  logic [9:0] blue_bc1;
  logic [18:0] green_bc4;
  logic [18:0] alpha_bc4;

  assign red_bc1 = bc1_entry(red0, red1, red_order[16], red_order[15:8], color_index, four);
  assign green_bc1 = bc1_entry(green0, green1, green_order[16], green_order[15:8], color_index, four);
  assign blue_bc1 = bc1_entry(blue0, blue1, blue_order[16], blue_order[15:8], color_index, four);
  assign green_bc4 = bc4_entry(green_e0, green_e1, green_order[16], green_order[15:8], second_index);
  assign alpha_bc4 = bc4_entry(first[7:0], first[15:8], alpha_order[16], alpha_order[15:8], first_index);

  // palette entries
  // the alpha unit decodes the first bc4 half, which is red in bc4 and bc5
  logic [7:0] red_low;
  logic [1:0] red_pick;
  logic [7:0] green_low;
  logic [10:0] green_scale;
  logic [7:0] blue_low;
  logic [1:0] blue_pick;
  logic [7:0] alpha_low;
  logic [10:0] alpha_scale;

  always_comb begin
    red_low = 8'd0;
    red_pick = PICK_NONE;
    green_low = 8'd0;
    green_scale = 11'd0;
    blue_low = 8'd0;
    blue_pick = PICK_NONE;
    alpha_low = 8'd255;
    alpha_scale = 11'd0;

    if (rgba) begin
      red_low = texel[7:0];
      green_low = texel[15:8];
      blue_low = texel[23:16];
      alpha_low = texel[31:24];
    end

    if (bc1 || bc3) begin
      {red_low, red_pick} = red_bc1;
      {blue_low, blue_pick} = blue_bc1;
      green_low = green_bc1[9:2];
      green_scale = pick_scale(green_bc1[1:0]);
    end

    if (bc5)
      {green_low, green_scale} = green_bc4;

    if (bc1 && !four && color_index == 2'd3)
      alpha_low = 8'd0;

    if (bc3 || bc4 || bc5)
      {alpha_low, alpha_scale} = alpha_bc4;
  end

  // edge 4
  logic [7:0] red_low_q;
  logic [7:0] red_delta_q;
  logic [1:0] red_pick_q;
  logic [7:0] green_low_q;
  logic [7:0] green_delta_q;
  logic [10:0] green_scale_q;
  logic [7:0] blue_low_q;
  logic [7:0] blue_delta_q;
  logic [1:0] blue_pick_q;
  logic [7:0] alpha_low_q;
  logic [7:0] alpha_delta_q;
  logic [10:0] alpha_scale_q;
  logic alpha_to_red_q;
  logic [8:0] weight_q;

  always_ff @(posedge clk) begin
    red_low_q <= red_low;
    red_delta_q <= red_order[7:0];
    red_pick_q <= red_pick;
    green_low_q <= green_low;
    green_delta_q <= green_order[7:0];
    green_scale_q <= green_scale;
    blue_low_q <= blue_low;
    blue_delta_q <= blue_order[7:0];
    blue_pick_q <= blue_pick;
    alpha_low_q <= alpha_low;
    alpha_delta_q <= alpha_order[7:0];
    alpha_scale_q <= alpha_scale;
    alpha_to_red_q <= bc4 || bc5;
    weight_q <= in_weight;
  end

  // interpolation
  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  logic [7:0] alpha;

  assign red = interpolate_bc1(red_low_q, red_delta_q, red_pick_q);
  assign green = interpolate(green_low_q, green_delta_q, green_scale_q);
  assign blue = interpolate_bc1(blue_low_q, blue_delta_q, blue_pick_q);
  assign alpha = interpolate(alpha_low_q, alpha_delta_q, alpha_scale_q);

  // edge 5
  logic [31:0] channel_q;
  logic [8:0] weight_qq;

  always_ff @(posedge clk) begin
    channel_q <= alpha_to_red_q ? {8'd255, blue, green, alpha} : {alpha, blue, green, red};
    weight_qq <= weight_q;
  end

  // weight multiply, edge 6
  // a weight of 256 has no other bit set, so it bypasses the multiplier
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      out_product[16 * c +: 16] <= weight_qq[8] ? {channel_q[8 * c +: 8], 8'd0}
                                                : 16'(channel_q[8 * c +: 8]) * 16'(weight_qq[7:0]);
  end

endmodule
