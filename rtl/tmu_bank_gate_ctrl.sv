module tmu_bank_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] tap_valid,
  input  logic [3:0] bank_busy,
  input  logic [3:0] fill_busy,
  input  logic       tap_flush,
  output logic [3:0] enable
);

  localparam int HOLD_CYCLES = 16;

  logic [4:0] hold [4];

  // The enable goes straight from registers to the gate, because the bank must
  // see the edge that ends the cycle in which its tap, flush or fill is driven.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n || tap_flush || fill_busy[b])
        hold[b] <= 5'(HOLD_CYCLES);
      else if (hold[b] != 5'd0)
        hold[b] <= hold[b] - 1'b1;
    end

    assign enable[b] = !rst_n | tap_flush | fill_busy[b] | tap_valid[b] | bank_busy[b] | (hold[b] != 5'd0);
  end

endmodule
