module tmu_queue_ram (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // low and high halves of every entry
  for (genvar h = 0; h < 2; h++) begin : g_half
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .rdata_out (rd_data[64*h +: 64]),
      .raddr_in  (rd_addr),
      .ren_in    (rd_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data[64*h +: 64]),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (wr_en)
    );
  end

endmodule
