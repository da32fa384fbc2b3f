module tmu_core_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       shd_req_valid,
  input  logic       mem_fill_valid,
  input  logic       req_toggle,
  input  logic       request_idle,
  input  logic       front_idle,
  input  logic       core_idle,
  input  logic       miss_idle,
  input  logic       active,
  input  logic [3:0] fill_busy,
  output logic       enable
);

  localparam int HOLD_CYCLES = 16;

  logic       toggle_seen;
  logic       busy;
  logic [4:0] hold;

  assign busy = shd_req_valid | mem_fill_valid | (req_toggle != toggle_seen) | !request_idle | !front_idle | !core_idle
              | !miss_idle | active | (fill_busy != 4'd0);

  // A request is taken by the request input two edges before the front end
  // needs its clock, so the gate opens from registers alone.
  always_ff @(posedge clk) begin
    toggle_seen <= req_toggle;
    if (!rst_n || busy)
      hold <= 5'(HOLD_CYCLES);
    else if (hold != 5'd0)
      hold <= hold - 1'b1;
  end

  assign enable = !rst_n | test_mode | (hold != 5'd0);

endmodule
