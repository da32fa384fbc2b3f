module tmu_bank #(
  parameter int T = tmu_pkg::TEXELS_PER_BANK
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_valid,
  input  logic            tap_head,
  input  logic            tap_flush,
  input  logic [4:0]      tap_set,
  input  logic [22:0]     tap_tag,
  input  logic [2:0]      tap_format,
  input  logic [3:0]      tap_word,
  input  logic [T-1:0]    tap_lane_valid,
  input  logic [T-1:0]    tap_lane_macro,
  input  logic [4*T-1:0]  tap_lane_texel,
  input  logic [9*T-1:0]  tap_lane_weight,
  output logic            ret_valid,
  output logic            ret_miss,
  output logic [64*T-1:0] ret_data,
  output logic            miss_valid,
  input  logic            miss_ready,
  output logic [27:0]     miss_line,
  input  logic            fill_valid,
  input  logic [1:0]      fill_beat,
  input  logic [127:0]    fill_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic            scan_en,
  input  logic            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic            scan_out
);

  import tmu_pkg::*;

  // chains are stitched in layout
  assign scan_out = 1'b0;

  // reset, flush and fill beat registers
  logic rst_n_q;
  logic flush_q;
  logic fill_q;
  logic [1:0] fill_beat_q;
  logic [127:0] fill_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      flush_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      flush_q <= tap_flush;
      fill_q <= fill_valid;
    end
  end

  // outstanding fill
  logic fill_active;
  logic fill_keep;
  logic [4:0] fill_set;
  logic fill_way;
  logic [22:0] fill_tag;
  logic [22:0] fill_other;
  logic data_write;
  logic tag_write;

  assign data_write = fill_q && fill_active;
  assign tag_write = data_write && fill_beat_q == 2'd3;

  // tag macro, addressed straight from the port
  logic [4:0] tag_address;
  logic [45:0] tag_write_data;
  logic [45:0] tag_read_data;

  assign tag_address = tag_write ? fill_set : tap_set;
  assign tag_write_data = fill_way ? {fill_tag, fill_other} : {fill_other, fill_tag};

  tmu_tag_ram u_tag_ram (
    .clk        (clk),
    .enable     (tap_valid || tag_write),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // edge 1
  logic s1_valid;
  logic s1_head;
  logic s1_tag_lost;
  logic [4:0] s1_set;
  logic [22:0] s1_tag;
  logic [2:0] s1_format;
  logic [3:0] s1_word;
  logic [T-1:0] s1_lane_valid;
  logic [T-1:0] s1_lane_macro;
  logic [4*T-1:0] s1_lane_texel;
  logic [9*T-1:0] s1_lane_weight;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      s1_valid <= 1'b0;
    else
      s1_valid <= tap_valid;
  end

  always_ff @(posedge clk) begin
    s1_head <= tap_head;
    s1_tag_lost <= tag_write;
    s1_set <= tap_set;
    s1_tag <= tap_tag;
    s1_format <= tap_format;
    s1_word <= tap_word;
    s1_lane_valid <= tap_lane_valid;
    s1_lane_macro <= tap_lane_macro;
    s1_lane_texel <= tap_lane_texel;
    s1_lane_weight <= tap_lane_weight;
  end

  // tag compare
  logic [63:0] line_valid;
  logic [31:0] lru;
  logic [22:0] way0_tag;
  logic [22:0] way1_tag;
  logic hit0;
  logic hit1;
  logic lookup;
  logic part_hit;
  logic part_miss;
  logic allocate;
  logic victim;

  assign way0_tag = tag_read_data[22:0];
  assign way1_tag = tag_read_data[45:23];
  assign hit0 = line_valid[{s1_set, 1'b0}] && way0_tag == s1_tag;
  assign hit1 = line_valid[{s1_set, 1'b1}] && way1_tag == s1_tag;
  assign lookup = s1_valid && |s1_lane_valid;
  assign victim = lru[s1_set];

  // a fill write takes the macros from the lookup in the same cycle, which
  // then returns a miss. a lookup that lost its tag read has no compare, so it
  // never allocates.
  assign part_hit = lookup && (hit0 || hit1) && !s1_tag_lost && !data_write;
  assign part_miss = lookup && !part_hit;
  assign allocate = lookup && s1_head && !(hit0 || hit1) && !s1_tag_lost && !fill_active;

  // valid and lru bits
  always_ff @(posedge clk) begin
    if (!rst_n_q || flush_q) begin
      line_valid <= '0;
      lru <= '0;
    end else begin
      if (allocate)
        line_valid[{s1_set, victim}] <= 1'b0;
      if (tag_write && fill_keep)
        line_valid[{fill_set, fill_way}] <= 1'b1;
      if (part_hit)
        lru[s1_set] <= !hit1;
    end
  end

  // line request
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fill_active <= 1'b0;
      miss_valid <= 1'b0;
    end else if (allocate) begin
      fill_active <= 1'b1;
      miss_valid <= 1'b1;
    end else begin
      if (tag_write)
        fill_active <= 1'b0;
      if (miss_ready)
        miss_valid <= 1'b0;
    end
  end

  // a fill that a flush overtakes is written but never made valid
  always_ff @(posedge clk) begin
    if (!rst_n_q || flush_q)
      fill_keep <= 1'b0;
    else if (allocate)
      fill_keep <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fill_set <= s1_set;
      fill_way <= victim;
      fill_tag <= s1_tag;
      fill_other <= victim ? way0_tag : way1_tag;
    end
  end

  assign miss_line = {fill_tag, fill_set};

  // data macros
  // beat b carries words 2b and 2b + 1, and word 2b sits in macro b[1]
  logic two_word;
  logic [1:0] read;
  logic [1:0][63:0] data_read_data;

  assign two_word = s1_format == FMT_BC3 || s1_format == FMT_BC5;

  for (genvar m = 0; m < 2; m++) begin : g_data
    logic [T-1:0] uses;
    logic [7:0] address;
    logic [63:0] write_data;

    assign uses = s1_lane_valid & ((s1_lane_macro ^ {T{m == 0}}) | {T{two_word}});
    assign read[m] = part_hit && |uses;
    assign address = data_write ? {fill_set, fill_way, fill_beat_q} : {s1_set, hit1, s1_word[2 * m +: 2]};
    assign write_data = (fill_beat_q[1] ^ (m == 1)) ? fill_data_q[127:64] : fill_data_q[63:0];

    tmu_data_ram u_data_ram (
      .clk        (clk),
      .enable     (data_write || read[m]),
      .write      (data_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (data_read_data[m])
    );
  end

  // edge 2
  logic s2_valid;
  logic s2_miss;
  logic [1:0] s2_read;
  logic [2:0] s2_format;
  logic [T-1:0] s2_lane_valid;
  logic [T-1:0] s2_lane_macro;
  logic [4*T-1:0] s2_lane_texel;
  logic [9*T-1:0] s2_lane_weight;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_miss <= part_miss;
    s2_read <= read;
    s2_format <= s1_format;
    s2_lane_valid <= s1_lane_valid;
    s2_lane_macro <= s1_lane_macro;
    s2_lane_texel <= s1_lane_texel;
    s2_lane_weight <= s1_lane_weight;
  end

  // edge 3
  // unread words and the weights of idle lanes are zeroed so that idle lanes
  // return exact zeros
  logic s3_valid;
  logic s3_miss;
  logic [1:0][63:0] s3_word;
  logic [2:0] s3_format;
  logic [T-1:0] s3_lane_macro;
  logic [T-1:0] s3_color_macro;
  logic [4*T-1:0] s3_lane_texel;
  logic [9*T-1:0] s3_lane_weight;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_miss <= s2_miss;
    s3_format <= s2_format;
    s3_lane_macro <= s2_lane_macro;
    s3_color_macro <= s2_lane_macro ^ {T{s2_format == FMT_BC3}};
    s3_lane_texel <= s2_lane_texel;
    for (int m = 0; m < 2; m++)
      s3_word[m] <= s2_read[m] ? data_read_data[m] : 64'd0;
    for (int l = 0; l < T; l++)
      s3_lane_weight[9 * l +: 9] <= (s2_valid && s2_lane_valid[l] && !s2_miss) ? s2_lane_weight[9 * l +: 9] : 9'd0;
  end

  // lanes, edges 4 to 6
  logic [64*T-1:0] product;

  for (genvar l = 0; l < T; l++) begin : g_lane
    tmu_bank_lane u_lane (
      .clk            (clk),
      .in_word0       (s3_word[0]),
      .in_word1       (s3_word[1]),
      .in_format      (s3_format),
      .in_macro       (s3_lane_macro[l]),
      .in_color_macro (s3_color_macro[l]),
      .in_texel       (s3_lane_texel[4 * l +: 4]),
      .in_weight      (s3_lane_weight[9 * l +: 9]),
      .out_product    (product[64 * l +: 64])
    );
  end

  // part status, edges 4 to 6
  logic [6:4] valid_pipe;
  logic [6:4] miss_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[5:4], s3_valid};
  end

  always_ff @(posedge clk) begin
    miss_pipe <= {miss_pipe[5:4], s3_miss};
  end

  // edge 7
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      ret_valid <= 1'b0;
    else
      ret_valid <= valid_pipe[6];
  end

  always_ff @(posedge clk) begin
    ret_miss <= miss_pipe[6];
    ret_data <= product;
  end

endmodule
