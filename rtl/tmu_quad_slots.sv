module tmu_quad_slots
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        slot_free_valid,
  output logic [4:0]  slot_free_id,
  input  logic        slot_take,
  input  logic [63:0] slot_info,
  input  logic [7:0]  queue_wr_ptr,

  input  logic [4:0]  expand_slot,
  output logic [63:0] expand_info,
  input  logic [4:0]  restart_slot,
  output logic [7:0]  restart_header,

  output logic [4:0]  oldest_slot,
  output logic [1:0]  oldest_filter,
  output logic [7:0]  oldest_fraction,
  output logic [4:0]  oldest_ratio,
  input  logic        quad_done,
  output logic [7:0]  queue_free_ptr,
  output logic        empty
);

  logic [63:0] info [SLOTS];
  logic [7:0]  header [SLOTS];
  logic [5:0]  alloc_ptr;
  logic [5:0]  free_ptr;
  logic [5:0]  alloc_next;
  logic [5:0]  free_next;
  logic [5:0]  count_next;
  logic [4:0]  second_slot;

  // slots are taken and freed in request order, so a slot number is also a quad's place in line
  assign alloc_next = alloc_ptr + {5'd0, slot_take};
  assign free_next = free_ptr + {5'd0, quad_done};
  assign count_next = alloc_next - free_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 6'd0;
      free_ptr <= 6'd0;
      slot_free_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      alloc_ptr <= alloc_next;
      free_ptr <= free_next;
      slot_free_valid <= !count_next[5];
      empty <= count_next == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      info[alloc_ptr[4:0]] <= slot_info;
      header[alloc_ptr[4:0]] <= queue_wr_ptr;
    end
  end

  assign slot_free_id = alloc_ptr[4:0];
  assign oldest_slot = free_ptr[4:0];
  assign second_slot = free_ptr[4:0] + 5'd1;

  // read ports
  assign expand_info = info[expand_slot];
  assign restart_header = header[restart_slot];
  assign oldest_filter = info[free_ptr[4:0]][SLOT_FILTER_LSB +: 2];
  assign oldest_fraction = info[free_ptr[4:0]][SLOT_FRACTION_LSB +: 8];
  assign oldest_ratio = info[free_ptr[4:0]][SLOT_RATIO_LSB +: 5];

  // a finished quad frees its entries up to the next quad's header, or all that were written
  assign queue_free_ptr = (alloc_ptr - free_ptr > 6'd1) ? header[second_slot] : queue_wr_ptr;

endmodule
