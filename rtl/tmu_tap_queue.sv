module tmu_tap_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         q_wr_valid,
  output logic         q_wr_ready,
  input  logic [127:0] q_wr_data,
  output logic [7:0]   wr_ptr,

  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         free_valid,
  input  logic [7:0]   free_ptr,
  output logic         empty
);

  logic       wr_fire;
  logic [7:0] rt_ptr;
  logic [7:0] wr_ptr_next;
  logic [7:0] rt_ptr_next;
  logic [7:0] count_next;

  assign wr_fire = q_wr_valid && q_wr_ready;
  assign wr_ptr_next = wr_ptr + {7'd0, wr_fire};
  assign rt_ptr_next = free_valid ? free_ptr : rt_ptr;
  assign count_next = wr_ptr_next - rt_ptr_next;

  // pointers carry one wrap bit, so a full queue holds 128 entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rt_ptr <= 8'd0;
      q_wr_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      wr_ptr <= wr_ptr_next;
      rt_ptr <= rt_ptr_next;
      q_wr_ready <= !count_next[7];
      empty <= count_next == 8'd0;
    end
  end

  tmu_queue_ram u_ram (
    .clk     (clk),
    .wr_en   (wr_fire),
    .wr_addr (wr_ptr[6:0]),
    .wr_data (q_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

endmodule
