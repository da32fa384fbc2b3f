`timescale 1ns/1ps

module tmu_mirror_reset_x_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 256;
  localparam int RESET_GRACE = 3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         scan_out;
  logic         shd_req_ready;
  logic         shd_rsp_valid;
  logic [255:0] shd_rsp_data;
  logic         mem_req_valid;
  logic [39:0]  mem_req_addr;
  logic         mem_req_size;
  logic [2:0]   mem_req_tag;
  logic         mem_fill_credit;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = 32'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  bit core_in_reset = 1'b1;
  bit fabric_in_reset = 1'b1;
  bit core_judged = 1'b0;
  bit fabric_judged = 1'b0;
  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // idle inputs: no request, results and memory requests taken at once, no fill, AHB idle with HREADY high until the register reads at the end
  tmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out),
    .shd_req_valid   (1'b0),
    .shd_req_ready   (shd_req_ready),
    .shd_req_coord   (256'd0),
    .shd_req_desc    (32'd0),
    .shd_rsp_valid   (shd_rsp_valid),
    .shd_rsp_ready   (1'b1),
    .shd_rsp_data    (shd_rsp_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (1'b1),
    .mem_req_addr    (mem_req_addr),
    .mem_req_size    (mem_req_size),
    .mem_req_tag     (mem_req_tag),
    .mem_fill_valid  (1'b0),
    .mem_fill_tag    (3'd0),
    .mem_fill_data   (128'd0),
    .mem_fill_credit (mem_fill_credit),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hmastlock   (1'b0),
    .ahb_hready      (1'b1),
    .ahb_hwdata      (32'd0),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  task automatic expect_value(string name, logic value, logic expected, string when);
    if (value !== expected) begin
      errors++;
      if (errors <= 20)
        $error("tmu: %s is %b at %0t %s, expected %b", name, value, $time, when, expected);
    end
  endtask

  task automatic expect_known(string name, logic value, string when);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("tmu: %s is %b at %0t %s", name, value, $time, when);
    end
  endtask

  // resets, each low from time 0 for its minimum length and released after a falling edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_in_reset = 1'b0;
  end

  // in reset, from the third rising edge on, the outputs hold their reset values
  initial begin
    repeat (RESET_GRACE) @(posedge clk);
    core_judged = 1'b1;
  end

  initial begin
    repeat (RESET_GRACE) @(posedge hclk);
    fabric_judged = 1'b1;
  end

  always @(negedge clk)
    if (core_judged && core_in_reset) begin
      expect_value("shd_req_ready", shd_req_ready, 1'b0, "in core reset");
      expect_value("shd_rsp_valid", shd_rsp_valid, 1'b0, "in core reset");
      expect_value("mem_req_valid", mem_req_valid, 1'b0, "in core reset");
      expect_value("mem_fill_credit", mem_fill_credit, 1'b0, "in core reset");
      expect_value("scan_out", scan_out, 1'b0, "in core reset");
    end

  always @(negedge hclk)
    if (fabric_judged && fabric_in_reset) begin
      expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1, "in fabric reset");
      expect_value("ahb_hresp", ahb_hresp, 1'b0, "in fabric reset");
    end

  // after both resets every control output is known, judged mid-cycle of its own clock
  bit released = 1'b0;

  always @(negedge clk)
    if (released) begin
      expect_known("shd_req_ready", shd_req_ready, "after reset");
      expect_known("shd_rsp_valid", shd_rsp_valid, "after reset");
      expect_known("mem_req_valid", mem_req_valid, "after reset");
      expect_known("mem_fill_credit", mem_fill_credit, "after reset");
      expect_value("scan_out", scan_out, 1'b0, "after reset");
    end

  always @(negedge hclk)
    if (released) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, "after reset");
      expect_known("ahb_hresp", ahb_hresp, "after reset");
    end

  // one read of a fabric register, judged in the data phase
  task automatic read_register(string name, logic [31:0] offset, logic [31:0] expected, bit exact);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = offset;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata) || (exact && ahb_hrdata !== expected)) begin
      errors++;
      $error("tmu: %s reads %h (hresp %b) after reset, expected %s%h", name, ahb_hrdata, ahb_hresp,
             exact ? "" : "a known value such as ", expected);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    wait (!core_in_reset && !fabric_in_reset);
    released = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(posedge clk);
    released = 1'b0;

    // the fabric registers hold their reset values
    read_register("ID", 32'h00, 32'h544D5501, 1'b1);
    read_register("TEX_BASE_LO", 32'h04, 32'h0, 1'b1);
    read_register("TEX_BASE_HI", 32'h08, 32'h0, 1'b1);
    read_register("DESC_BASE_LO", 32'h0C, 32'h0, 1'b1);
    read_register("DESC_BASE_HI", 32'h10, 32'h0, 1'b1);
    read_register("STATUS", 32'h18, 32'h0, 1'b0);
    read_register("CONTROL", 32'h28, 32'h0, 1'b1);

    if (errors == 0)
      $display("reset-x tmu: 7 control outputs known for %0d cycles after resets of %0d clk and %0d hclk cycles, 7 registers read as reset",
               CHECK_CYCLES, CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    else
      $error("reset-x tmu: %0d failed samples", errors);
    $finish;
  end

endmodule
