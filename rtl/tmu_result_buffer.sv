module tmu_result_buffer #(
  parameter int DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);

  localparam int STORE = DEPTH - 1;
  localparam int PTR = $clog2(STORE);

  // the output register is one entry, the store behind it holds the rest
  logic [255:0]   store [STORE];
  logic [PTR-1:0] head;
  logic [PTR-1:0] tail;
  logic [PTR:0]   count;
  logic           advance;
  logic           from_store;
  logic           push;
  logic           pull;

  assign advance = !rsp_valid || rsp_ready;
  assign from_store = count != '0;
  assign pull = advance && from_store;
  assign push = in_valid && !(advance && !from_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (advance)
        rsp_valid <= from_store || in_valid;
      if (push)
        tail <= (tail == PTR'(STORE - 1)) ? '0 : tail + 1'b1;
      if (pull)
        head <= (head == PTR'(STORE - 1)) ? '0 : head + 1'b1;
      count <= count + (PTR+1)'(push) - (PTR+1)'(pull);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      store[tail] <= in_data;
    if (advance)
      rsp_data <= from_store ? store[head] : in_data;
  end

  // the accumulators reserve an entry before a result is made
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && count == (PTR+1)'(STORE) && !pull));
  end

endmodule
