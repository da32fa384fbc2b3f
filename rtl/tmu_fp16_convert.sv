module tmu_fp16_convert #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [511:0]        in_acc,
  input  logic [4:0]          in_ratio,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [255:0]        out_rgba,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int CHANNELS = 16;

  // stage 1: normalize to a 16-bit mantissa, look up C(N) and z
  logic [16:0] scale;
  logic [3:0]  scale_log;

  always_comb begin
    case (in_ratio)
      5'd3, 5'd6, 5'd12: scale = 17'd87724;
      5'd5, 5'd10: scale = 17'd105269;
      5'd7, 5'd14: scale = 17'd75192;
      5'd9: scale = 17'd116965;
      5'd11: scale = 17'd95699;
      5'd13: scale = 17'd80976;
      5'd15: scale = 17'd70179;
      default: scale = 17'd65793;
    endcase
    case (in_ratio)
      5'd1: scale_log = 4'd8;
      5'd2: scale_log = 4'd9;
      5'd3, 5'd4: scale_log = 4'd10;
      5'd5, 5'd6, 5'd7, 5'd8: scale_log = 4'd11;
      default: scale_log = 4'd12;
    endcase
  end

  logic [15:0] s1_mantissa [CHANNELS];
  logic [4:0]  s1_lead [CHANNELS];
  logic        s1_zero [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_normalize
    logic [31:0] acc;

    assign acc = in_acc[32*i +: 32];

    always_comb begin
      s1_lead[i] = 5'd0;
      for (int b = 1; b < 32; b++)
        if (acc[b])
          s1_lead[i] = 5'(b);
      s1_mantissa[i] = 16'((acc << (5'd31 - s1_lead[i])) >> 16);
      s1_zero[i] = acc == 32'd0;
    end
  end

  logic                r1_valid;
  logic [15:0]         r1_mantissa [CHANNELS];
  logic [4:0]          r1_lead [CHANNELS];
  logic                r1_zero [CHANNELS];
  logic [16:0]         r1_scale;
  logic [3:0]          r1_scale_log;
  logic [TAG_BITS-1:0] r1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else
      r1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    r1_mantissa <= s1_mantissa;
    r1_lead <= s1_lead;
    r1_zero <= s1_zero;
    r1_scale <= scale;
    r1_scale_log <= scale_log;
    r1_tag <= in_tag;
  end

  // stage 2: r = a * C, and the biased exponent for a product below 2^32
  logic [32:0]       s2_product [CHANNELS];
  logic signed [6:0] s2_exponent [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_scale
    assign s2_product[i] = r1_mantissa[i] * r1_scale;
    assign s2_exponent[i] = signed'({2'd0, r1_lead[i]}) - signed'({3'd0, r1_scale_log}) - 7'sd1;
  end

  logic                r2_valid;
  logic [32:0]         r2_product [CHANNELS];
  logic signed [6:0]   r2_exponent [CHANNELS];
  logic                r2_zero [CHANNELS];
  logic [TAG_BITS-1:0] r2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    r2_product <= s2_product;
    r2_exponent <= s2_exponent;
    r2_zero <= r1_zero;
    r2_tag <= r1_tag;
  end

  // stage 3: round to nearest even
  // Below 2^-14 the result is +0. From the subnormal grid only an all-ones mantissa rounds up to 2^-14.
  logic [255:0] s3_rgba;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_round
    logic              top;
    logic [10:0]       mantissa;
    logic              guard;
    logic              sticky;
    logic [10:0]       rounded;
    logic signed [6:0] exponent;

    assign top = r2_product[i][32];
    assign mantissa = top ? r2_product[i][32:22] : r2_product[i][31:21];
    assign guard = top ? r2_product[i][21] : r2_product[i][20];
    assign sticky = top ? r2_product[i][20:0] != 21'd0 : r2_product[i][19:0] != 20'd0;
    assign rounded = {1'b0, mantissa[9:0]} + 11'(guard && (sticky || mantissa[0]));
    assign exponent = r2_exponent[i] + 7'(top);

    always_comb begin
      if (r2_zero[i] || exponent < 0)
        s3_rgba[16*i +: 16] = 16'h0000;
      else if (exponent == 0)
        s3_rgba[16*i +: 16] = (&mantissa) ? 16'h0400 : 16'h0000;
      else if (rounded[10])
        s3_rgba[16*i +: 16] = {1'b0, 5'(exponent + 7'sd1), 10'd0};
      else
        s3_rgba[16*i +: 16] = {1'b0, 5'(exponent), rounded[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= r2_valid;
  end

  always_ff @(posedge clk) begin
    out_rgba <= s3_rgba;
    out_tag <= r2_tag;
  end

  // the accumulators stay within 255 * 65536 * N, so no result exceeds 1.0
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_ratio >= 5'd1 && in_ratio <= 5'd16);
      for (int i = 0; i < CHANNELS; i++)
        assert (in_acc[32*i +: 32] <= 32'd16711680 * 32'(in_ratio));
    end
  end

endmodule
