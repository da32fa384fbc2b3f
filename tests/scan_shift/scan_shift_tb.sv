`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int MARGIN = 64;

  logic shift_clk = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  int flops;
  bit shifted_in[$];
  logic seen[$];
  int errors = 0;

  // shift mode: both clocks from the shift clock, resets inactive, functional inputs at zero
`ifdef SCAN_BANK
  localparam string LEVEL = "tmu_bank";

  tmu_bank dut (
    .clk             (shift_clk),
    .rst_n           (1'b1),
    .tap_valid       (1'b0),
    .tap_head        (1'b0),
    .tap_flush       (1'b0),
    .tap_set         (5'd0),
    .tap_tag         (23'd0),
    .tap_format      (3'd0),
    .tap_word        (4'd0),
    .tap_lane_valid  (4'd0),
    .tap_lane_macro  (4'd0),
    .tap_lane_texel  (16'd0),
    .tap_lane_weight (36'd0),
    .ret_valid       (),
    .ret_miss        (),
    .ret_data        (),
    .miss_valid      (),
    .miss_ready      (1'b0),
    .miss_line       (),
    .fill_valid      (1'b0),
    .fill_beat       (2'd0),
    .fill_data       (128'd0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  localparam string LEVEL = "tmu";

  tmu dut (
    .clk             (shift_clk),
    .rst_n           (1'b1),
    .hclk            (shift_clk),
    .hresetn         (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .shd_req_valid   (1'b0),
    .shd_req_ready   (),
    .shd_req_coord   (256'd0),
    .shd_req_desc    (32'd0),
    .shd_rsp_valid   (),
    .shd_rsp_ready   (1'b0),
    .shd_rsp_data    (),
    .mem_req_valid   (),
    .mem_req_ready   (1'b0),
    .mem_req_addr    (),
    .mem_req_size    (),
    .mem_req_tag     (),
    .mem_fill_valid  (1'b0),
    .mem_fill_tag    (3'd0),
    .mem_fill_data   (128'd0),
    .mem_fill_credit (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (32'd0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (1'b1),
    .ahb_hwdata      (32'd0),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       ()
  );
`endif

  // scan_out is sampled half a period after the last rising edge, then the next bit is applied
  task automatic shift(int count);
    repeat (count) begin
      bit value = 1'($urandom);
      seen.push_back(scan_out);
      scan_in = value;
      shifted_in.push_back(value);
      #(SHIFT_PERIOD / 2) shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clk = 1'b0;
    end
  endtask

  initial begin
    int length;
    bit inverted;
    int first;

    if (!$value$plusargs("scan_flops=%d", flops))
      $fatal(1, "scan-shift %s: +scan_flops=N is required", LEVEL);
    #(SHIFT_PERIOD);

    // first pass: every flop starts unknown, so the first known bit gives the length
    shift(flops + MARGIN);
    length = -1;
    foreach (seen[t])
      if (length < 0 && !$isunknown(seen[t]))
        length = t;
    if (length < 0)
      $fatal(1, "scan-shift %s: scan_out stayed unknown through %0d shifts, so the chain does not shift", LEVEL, seen.size());
    inverted = seen[length] ^ shifted_in[0];
    first = seen.size();

    // second pass, judged bit by bit against the first pass's length and polarity
    shift(length + MARGIN);
    for (int t = first; t < seen.size(); t++)
      if (seen[t] !== (shifted_in[t - length] ^ inverted)) begin
        errors++;
        if (errors <= 10)
          $error("scan-shift %s: shift %0d gave %b, expected %b from shift %0d", LEVEL, t, seen[t],
                 shifted_in[t - length] ^ inverted, t - length);
      end
    if (length != flops) begin
      errors++;
      $error("scan-shift %s: the chain is %0d flops long but the netlist has %0d scan flops", LEVEL, length, flops);
    end

    if (errors == 0)
      $display("scan chain %s: %0d flops, %0s, shifted ok (%0d bits checked)", LEVEL, length,
               inverted ? "inverting" : "non-inverting", seen.size() - first);
    else
      $error("scan-shift %s: %0d errors", LEVEL, errors);
    $finish;
  end

endmodule
