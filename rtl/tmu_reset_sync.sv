module tmu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_synced_n;
  logic functional;

  // the raw reset enters only as synchronizer data; no flop has an asynchronous reset
  tmu_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_synced_n)
  );

  // Test mode hands the reset to the pin. The bypass is built from kept cells
  // because synthesis would otherwise fold it into the logic behind it, and the
  // raw reset would then reach registers outside the synchronizer.
  INVx1_ASAP7_75t_R u_not_test (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (rst_synced_n),
    .Y  (rst_out_n)
  );

endmodule
