module tmu_fp16_convert #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                advance,

  input  logic                in_valid,
  input  logic [511:0]        in_acc,
  input  logic [4:0]          in_ratio,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [255:0]        out_rgba,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int CHANNELS = 16;
  localparam int LANES = 4;

  // rounding record: biased exponent, mantissa below the hidden one, round-up bit
  typedef struct packed {
    logic       live;
    logic [3:0] exponent;
    logic [9:0] mantissa;
    logic       up;
  } rounding_t;

  function automatic logic [3:0] scale_log(input logic [4:0] ratio);
    case (ratio)
      5'd1: scale_log = 4'd8;
      5'd2: scale_log = 4'd9;
      5'd3, 5'd4: scale_log = 4'd10;
      5'd5, 5'd6, 5'd7, 5'd8: scale_log = 4'd11;
      default: scale_log = 4'd12;
    endcase
  endfunction

  // C(N) for the ratios that are no power of two
  function automatic logic [16:0] scale(input logic [4:0] ratio);
    case (ratio)
      5'd3, 5'd6, 5'd12: scale = 17'd87724;
      5'd5, 5'd10: scale = 17'd105269;
      5'd7, 5'd14: scale = 17'd75192;
      5'd9: scale = 17'd116965;
      5'd11: scale = 17'd95699;
      5'd13: scale = 17'd80976;
      default: scale = 17'd70179;
    endcase
  endfunction

  // r = a * C and the biased exponent lead - scale_log - 1 + top, cut down to what rounding needs
  function automatic rounding_t reduce(input logic [32:20] product, input logic signed [5:0] exponent,
                                       input logic sticky_low);
    logic              top;
    // bit 4 stays clear for legal inputs, which never exceed 1.0
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [5:0] biased;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              guard;
    logic              sticky;

    top = product[32];
    biased = exponent + 6'(top);
    guard = top ? product[21] : product[20];
    sticky = sticky_low || (top && product[20]);
    reduce.live = !biased[5];
    reduce.exponent = biased[3:0];
    reduce.mantissa = top ? product[31:22] : product[30:21];
    reduce.up = guard && (sticky || reduce.mantissa[0]);
  endfunction

  // stage 1: leading zeros below bit 27 and the mantissa without its hidden one
  // Legal accumulators are below 2^28, and one below 2^9 gives +0 for every N, so only bits 27:9 are
  // searched. Such a small value takes 31 leading zeros, which makes its exponent negative.
  logic [14:0] s1_mantissa [CHANNELS];
  logic [4:0]  s1_zeros [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_normalize
    logic [27:0] acc;

    assign acc = in_acc[32*i +: 28];

    always_comb begin
      s1_zeros[i] = 5'd31;
      for (int b = 9; b < 28; b++)
        if (acc[b])
          s1_zeros[i] = 5'(27 - b);
      s1_mantissa[i] = 15'((acc << s1_zeros[i]) >> 12);
    end
  end

  logic                r1_valid;
  logic                r1_slow;
  logic [14:0]         r1_mantissa [CHANNELS];
  logic [4:0]          r1_zeros [CHANNELS];
  logic [4:0]          r1_ratio;
  logic [TAG_BITS-1:0] r1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else if (advance)
      r1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_slow <= (in_ratio & (in_ratio - 5'd1)) != 5'd0;
      r1_mantissa <= s1_mantissa;
      r1_zeros <= s1_zeros;
      r1_ratio <= in_ratio;
      r1_tag <= in_tag;
    end
  end

  // stage 2, power of two N: C = 0x10101, so a * C is a sum of three copies of a
  // C is odd, so a nonzero a always leaves ones below bit 20 and the sticky bit is set.
  rounding_t s2_fast [CHANNELS];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_fast
    logic [15:0]       a;
    logic [32:20]      product;
    logic signed [5:0] exponent;

    assign a = {1'b1, r1_mantissa[i]};
    assign product = 13'(({1'b0, a, 16'd0} + {9'd0, a, 8'd0} + {17'd0, a}) >> 20);
    assign exponent = 6'sd26 - signed'({1'b0, r1_zeros[i]}) - signed'({2'd0, scale_log(r1_ratio)});
    assign s2_fast[i] = reduce(product, exponent, 1'b1);
  end

  // other N: four shared multipliers take one pixel a cycle, pixel 0 from r1 and pixels 1 to 3 from the hold
  // The multipliers need slow inputs at least 4 advancing cycles apart, and the accumulators hold back one
  // that would come sooner. A stall freezes the hold and the busy chain together with the stages.
  logic [3:1]  busy;
  logic [14:0] hold_mantissa [LANES:CHANNELS-1];
  logic [4:0]  hold_zeros [LANES:CHANNELS-1];
  logic [4:0]  hold_ratio;
  logic        start;

  assign start = r1_valid && r1_slow;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 3'd0;
    else if (advance)
      busy <= {busy[2:1], start};
  end

  always_ff @(posedge clk) begin
    if (advance && start) begin
      hold_mantissa <= r1_mantissa[LANES:CHANNELS-1];
      hold_zeros <= r1_zeros[LANES:CHANNELS-1];
      hold_ratio <= r1_ratio;
    end
  end

  rounding_t s2_slow [LANES];

  for (genvar c = 0; c < LANES; c++) begin : g_slow
    logic [14:0]       mantissa;
    logic [4:0]        zeros;
    logic [4:0]        ratio;
    logic [32:0]       product;
    logic signed [5:0] exponent;
    logic              sticky_low;

    always_comb begin
      if (busy[1]) begin
        mantissa = hold_mantissa[LANES + c];
        zeros = hold_zeros[LANES + c];
      end else if (busy[2]) begin
        mantissa = hold_mantissa[2*LANES + c];
        zeros = hold_zeros[2*LANES + c];
      end else if (busy[3]) begin
        mantissa = hold_mantissa[3*LANES + c];
        zeros = hold_zeros[3*LANES + c];
      end else begin
        mantissa = r1_mantissa[c];
        zeros = r1_zeros[c];
      end
      ratio = start ? r1_ratio : hold_ratio;
    end

    assign product = {1'b1, mantissa} * scale(ratio);
    assign exponent = 6'sd26 - signed'({1'b0, zeros}) - signed'({2'd0, scale_log(ratio)});
    assign sticky_low = product[19:0] != 20'd0;
    assign s2_slow[c] = reduce(product[32:20], exponent, sticky_low);
  end

  // stages 2 to 5: the records wait for the last slow pixel, and pixel k of a slow input joins in stage k + 2
  logic                r2_valid;
  logic                r3_valid;
  logic                r4_valid;
  logic                r5_valid;
  rounding_t           r2_record [CHANNELS];
  rounding_t           r3_record [CHANNELS];
  rounding_t           r4_record [CHANNELS];
  rounding_t           r5_record [CHANNELS];
  logic [TAG_BITS-1:0] r2_tag;
  logic [TAG_BITS-1:0] r3_tag;
  logic [TAG_BITS-1:0] r4_tag;
  logic [TAG_BITS-1:0] r5_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r2_record <= s2_fast;
      r3_record <= r2_record;
      r4_record <= r3_record;
      r5_record <= r4_record;
      for (int c = 0; c < LANES; c++) begin
        if (start)
          r2_record[c] <= s2_slow[c];
        if (busy[1])
          r3_record[LANES + c] <= s2_slow[c];
        if (busy[2])
          r4_record[2*LANES + c] <= s2_slow[c];
        if (busy[3])
          r5_record[3*LANES + c] <= s2_slow[c];
      end
      r2_tag <= r1_tag;
      r3_tag <= r2_tag;
      r4_tag <= r3_tag;
      r5_tag <= r4_tag;
    end
  end

  // stage 6: round to nearest even
  // Below 2^-14 the result is +0. From the subnormal grid only an all-ones mantissa rounds up to 2^-14.
  logic [255:0] s6_rgba;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_round
    rounding_t record;

    assign record = r5_record[i];

    always_comb begin
      if (!record.live)
        s6_rgba[16*i +: 16] = 16'h0000;
      else if (record.exponent == 4'd0)
        s6_rgba[16*i +: 16] = (&record.mantissa) ? 16'h0400 : 16'h0000;
      else
        s6_rgba[16*i +: 16] = {2'b00, {record.exponent, record.mantissa} + 14'(record.up)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= r5_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_rgba <= s6_rgba;
      out_tag <= r5_tag;
    end
  end

  // the accumulators stay within 255 * 65536 * N, so no result exceeds 1.0 and the exponent fits 4 bits
  always_ff @(posedge clk) begin
    if (rst_n && advance && in_valid) begin
      assert (in_ratio >= 5'd1 && in_ratio <= 5'd16);
      for (int i = 0; i < CHANNELS; i++)
        assert (in_acc[32*i +: 32] <= 32'd16711680 * 32'(in_ratio));
    end
  end

  // slow inputs at least 4 advancing cycles apart
  always_ff @(posedge clk) begin
    if (rst_n && advance && in_valid && (in_ratio & (in_ratio - 5'd1)) != 5'd0)
      assert (!start && busy[2:1] == 2'd0);
  end

endmodule
