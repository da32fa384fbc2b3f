module tmu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_synced_n;

  // the raw reset enters only as synchronizer data; no flop has an asynchronous reset
  tmu_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_synced_n)
  );

  // test mode hands the reset to the pin
  assign rst_out_n = test_mode ? rst_in_n : rst_synced_n;

endmodule
