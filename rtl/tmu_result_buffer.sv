module tmu_result_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);

  // output register and one skid entry behind it
  // The ready comes from the skid entry alone, so the shader's ready never reaches the converter's enables.
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         push;
  logic         free;

  assign in_ready = !skid_valid;
  assign push = in_valid && in_ready;
  assign free = !rsp_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (free) begin
      rsp_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (free && (skid_valid || push))
      rsp_data <= skid_valid ? skid_data : in_data;
    if (push && !free)
      skid_data <= in_data;
  end

endmodule
