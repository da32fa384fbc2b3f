module tmu_request_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         shd_req_valid,
  output logic         shd_req_ready,
  input  logic [255:0] shd_req_coord,
  input  logic [31:0]  shd_req_desc,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_coord,
  output logic [63:0]  in_desc,

  input  logic         accept,
  input  logic [39:5]  desc_base,
  input  logic         desc_clear,

  output logic         desc_req_valid,
  input  logic         desc_req_ready,
  output logic [39:5]  desc_req_addr,
  input  logic         desc_fill_valid,
  input  logic         desc_fill_beat,
  input  logic [63:0]  desc_fill_data,

  output logic         idle
);

  typedef enum logic [1:0] {
    LOOKUP,
    REQUEST,
    FILL
  } state_t;

  // skid buffer, entry 0 is the head
  logic [1:0]   count;
  logic [255:0] coord0;
  logic [255:0] coord1;
  logic [31:0]  index0;
  logic [31:0]  index1;

  state_t       state;
  logic [63:0]  entry_valid;
  logic         fresh;
  logic [89:0]  read_data;

  logic         push;
  logic         pop;
  logic         match;
  logic         hit;
  logic         miss;
  logic         fill_write;
  logic         fill_done;
  logic         load0;
  logic         load1;
  logic         shift;
  logic [1:0]   count_next;
  logic [5:0]   head_address;
  logic         read;
  state_t       state_next;
  logic         out_valid_next;

  // lookup of the head against the word read for it in the last cycle
  assign match = entry_valid[index0[5:0]] & (read_data[89:64] == index0[31:6]);
  assign hit = (count != 2'd0) & fresh & (state == LOOKUP) & match;
  assign miss = (count != 2'd0) & fresh & (state == LOOKUP) & !match;
  assign pop = hit & (!in_valid | in_ready);
  assign push = shd_req_valid & shd_req_ready;

  assign fill_write = (state == FILL) & desc_fill_valid & !desc_fill_beat;
  assign fill_done = (state == FILL) & desc_fill_valid & desc_fill_beat;

  assign shift = pop & (count == 2'd2);
  assign load0 = shift | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));
  assign load1 = push & (count == 2'd1) & !pop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // the memory always reads for the entry that is the head in the next cycle
  assign head_address = !load0 ? index0[5:0] : shift ? index1[5:0] : shd_req_desc[5:0];
  assign read = (count_next != 2'd0) & (((state == LOOKUP) & !miss) | fill_done);

  tmu_desc_ram u_desc_ram (
    .clk        (clk),
    .enable     (read | fill_write),
    .write      (fill_write),
    .address    (head_address),
    .write_data ({index0[31:6], desc_fill_data}),
    .read_data  (read_data)
  );

  always_comb begin
    state_next = state;
    case (state)
      LOOKUP: if (miss) state_next = REQUEST;
      REQUEST: if (desc_req_ready) state_next = FILL;
      FILL: if (fill_done) state_next = LOOKUP;
      default: state_next = LOOKUP;
    endcase
  end

  assign out_valid_next = pop | (in_valid & !in_ready);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      shd_req_ready <= 1'b0;
      state <= LOOKUP;
      fresh <= 1'b0;
      in_valid <= 1'b0;
      desc_req_valid <= 1'b0;
      entry_valid <= '0;
      idle <= 1'b1;
    end else begin
      count <= count_next;
      shd_req_ready <= accept & (count_next != 2'd2);
      state <= state_next;
      fresh <= read;
      in_valid <= out_valid_next;
      desc_req_valid <= state_next == REQUEST;
      if (desc_clear)
        entry_valid <= '0;
      else if (fill_done)
        entry_valid[index0[5:0]] <= 1'b1;
      idle <= (count_next == 2'd0) & !out_valid_next & (state_next == LOOKUP);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load0) begin
      coord0 <= shift ? coord1 : shd_req_coord;
      index0 <= shift ? index1 : shd_req_desc;
    end
    if (load1) begin
      coord1 <= shd_req_coord;
      index1 <= shd_req_desc;
    end
    if (pop) begin
      in_coord <= coord0;
      in_desc <= read_data[63:0];
    end
    if (miss)
      desc_req_addr <= desc_base + {3'b0, index0};
  end

endmodule
