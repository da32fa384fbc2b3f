`timescale 1ns/1ps

module tmu_bank_reset_x_tb;

  localparam int T = 4;
  localparam realtime CLK_PERIOD = 1.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic ret_valid;
  logic ret_miss;
  logic [64*T-1:0] ret_data;
  logic miss_valid;
  logic [27:0] miss_line;
  logic scan_out;

  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // idle inputs; miss_ready stays low so that an unreset request could not be cleared by a handshake
  tmu_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tap_valid       (1'b0),
    .tap_head        (1'b0),
    .tap_flush       (1'b0),
    .tap_set         (5'd0),
    .tap_tag         (23'd0),
    .tap_format      (3'd0),
    .tap_word        (4'd0),
    .tap_lane_valid  ({T{1'b0}}),
    .tap_lane_macro  ({T{1'b0}}),
    .tap_lane_texel  ({4*T{1'b0}}),
    .tap_lane_weight ({9*T{1'b0}}),
    .ret_valid       (ret_valid),
    .ret_miss        (ret_miss),
    .ret_data        (ret_data),
    .miss_valid      (miss_valid),
    .miss_ready      (1'b0),
    .miss_line       (miss_line),
    .fill_valid      (1'b0),
    .fill_beat       (2'd0),
    .fill_data       (128'd0),
    .scan_en         (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out)
  );

  task automatic expect_known(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $error("tmu_bank: %s is %b at %0t, %0d cycles after reset", name, value, $time, cycle);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // judged mid-cycle, away from the rising edge
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      expect_known("ret_valid", ret_valid, cycle);
      expect_known("ret_miss", ret_miss, cycle);
      expect_known("miss_valid", miss_valid, cycle);
      @(negedge clk);
    end

    if (errors == 0)
      $display("reset-x tmu_bank: 3 control outputs known for %0d cycles after a %0d-cycle reset", CHECK_CYCLES, RESET_CYCLES);
    else
      $error("reset-x tmu_bank: %0d unknown samples", errors);
    $finish;
  end

endmodule
