module tmu_desc_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [89:0] write_data,
  output logic [89:0] read_data
);

  // only the low 90 bits of the macro word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({166'b0, write_data}),
    .rd_out  (macro_data)
  );

  assign read_data = macro_data[89:0];

endmodule
