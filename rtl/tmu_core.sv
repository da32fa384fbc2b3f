module tmu_core
  import tmu_pkg::*;
#(
  parameter int T = TEXELS_PER_BANK
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             q_wr_valid,
  output logic             q_wr_ready,
  input  logic [127:0]     q_wr_data,

  output logic             slot_free_valid,
  output logic [4:0]       slot_free_id,
  input  logic             slot_take,
  input  logic [63:0]      slot_info,

  output logic [3:0]       tap_valid,
  output logic [3:0]       tap_head,
  output logic [19:0]      tap_set,
  output logic [91:0]      tap_tag,
  output logic [11:0]      tap_format,
  output logic [15:0]      tap_word,
  output logic [4*T-1:0]   tap_lane_valid,
  output logic [4*T-1:0]   tap_lane_macro,
  output logic [16*T-1:0]  tap_lane_texel,
  output logic [36*T-1:0]  tap_lane_weight,

  input  logic [3:0]       ret_valid,
  input  logic [3:0]       ret_miss,
  input  logic [256*T-1:0] ret_data,
  input  logic [3:0]       fill_busy,

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [255:0]     rsp_data,

  output logic [3:0]       bank_busy,
  output logic             idle
);

  localparam int TAG_BITS = 16;

  logic [7:0]   queue_wr_ptr;
  logic         queue_rd_en;
  logic [6:0]   queue_rd_addr;
  logic [127:0] queue_rd_data;
  logic [7:0]   queue_free_ptr;
  logic         queue_empty;

  logic [4:0]   expand_slot;
  logic [63:0]  expand_info;
  logic [7:0]   restart_header;
  logic [4:0]   oldest_slot;
  logic [1:0]   oldest_filter;
  logic [7:0]   oldest_fraction;
  logic [4:0]   oldest_ratio;
  logic         quad_done;
  logic         slots_empty;

  logic         restart_valid;
  logic [4:0]   restart_slot;
  logic [4:0]   restart_group;
  logic [1:0]   restart_epoch;
  logic         hold;

  logic         rewind_valid;
  logic [4:0]   rewind_slot;
  logic [4:0]   rewind_group;
  logic [15:0]  rewind_mask;
  logic         rewind_full;
  logic         result_room;
  logic         results_empty;

  logic                ag_in_valid;
  logic [87:0]         ag_in_hx;
  logic [87:0]         ag_in_hy;
  logic [23:0]         ag_in_delta_x;
  logic [23:0]         ag_in_delta_y;
  logic [3:0]          ag_in_level;
  logic [63:0]         ag_in_slot_info;
  logic [TAG_BITS-1:0] ag_in_tag;

  logic                ag_out_valid;
  logic [447:0]        ag_out_line;
  logic [15:0]         ag_out_macro;
  logic [31:0]         ag_out_word;
  logic [63:0]         ag_out_texel;
  logic [143:0]        ag_out_weight;
  logic [TAG_BITS-1:0] ag_out_tag;

  logic         part_valid;
  logic         part_epoch;
  logic [15:0]  part_mask;
  logic         part_last;
  logic         part_quad_last;

  tmu_tap_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .q_wr_valid (q_wr_valid),
    .q_wr_ready (q_wr_ready),
    .q_wr_data  (q_wr_data),
    .wr_ptr     (queue_wr_ptr),
    .rd_en      (queue_rd_en),
    .rd_addr    (queue_rd_addr),
    .rd_data    (queue_rd_data),
    .free_valid (quad_done),
    .free_ptr   (queue_free_ptr),
    .empty      (queue_empty)
  );

  tmu_quad_slots u_slots (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .slot_take       (slot_take),
    .slot_info       (slot_info),
    .queue_wr_ptr    (queue_wr_ptr),
    .expand_slot     (expand_slot),
    .expand_info     (expand_info),
    .restart_slot    (restart_slot),
    .restart_header  (restart_header),
    .oldest_slot     (oldest_slot),
    .oldest_filter   (oldest_filter),
    .oldest_fraction (oldest_fraction),
    .oldest_ratio    (oldest_ratio),
    .quad_done       (quad_done),
    .queue_free_ptr  (queue_free_ptr),
    .empty           (slots_empty)
  );

  tmu_expander #(
    .T        (T),
    .TAG_BITS (TAG_BITS)
  ) u_expander (
    .clk            (clk),
    .rst_n          (rst_n),
    .queue_wr_ptr   (queue_wr_ptr),
    .rd_en          (queue_rd_en),
    .rd_addr        (queue_rd_addr),
    .rd_data        (queue_rd_data),
    .expand_slot    (expand_slot),
    .expand_info    (expand_info),
    .restart_header (restart_header),
    .restart_valid  (restart_valid),
    .restart_slot   (restart_slot),
    .restart_group  (restart_group),
    .restart_epoch  (restart_epoch),
    .hold           (hold),
    .ag_valid       (ag_in_valid),
    .ag_hx          (ag_in_hx),
    .ag_hy          (ag_in_hy),
    .ag_delta_x     (ag_in_delta_x),
    .ag_delta_y     (ag_in_delta_y),
    .ag_level       (ag_in_level),
    .ag_slot_info   (ag_in_slot_info),
    .ag_tag         (ag_in_tag)
  );

  tmu_tap_addrgen #(
    .TAG_BITS (TAG_BITS)
  ) u_addrgen (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (ag_in_valid),
    .in_hx        (ag_in_hx),
    .in_hy        (ag_in_hy),
    .in_delta_x   (ag_in_delta_x),
    .in_delta_y   (ag_in_delta_y),
    .in_level     (ag_in_level),
    .in_slot_info (ag_in_slot_info),
    .in_tag       (ag_in_tag),
    .out_valid    (ag_out_valid),
    .out_line     (ag_out_line),
    .out_macro    (ag_out_macro),
    .out_word     (ag_out_word),
    .out_texel    (ag_out_texel),
    .out_weight   (ag_out_weight),
    .out_tag      (ag_out_tag)
  );

  tmu_scheduler #(
    .T        (T),
    .TAG_BITS (TAG_BITS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (ag_out_valid),
    .in_line         (ag_out_line),
    .in_macro        (ag_out_macro),
    .in_word         (ag_out_word),
    .in_texel        (ag_out_texel),
    .in_weight       (ag_out_weight),
    .in_tag          (ag_out_tag),
    .restart_valid   (restart_valid),
    .restart_slot    (restart_slot),
    .restart_group   (restart_group),
    .restart_epoch   (restart_epoch),
    .hold            (hold),
    .rewind_valid    (rewind_valid),
    .rewind_slot     (rewind_slot),
    .rewind_group    (rewind_group),
    .rewind_mask     (rewind_mask),
    .rewind_full     (rewind_full),
    .result_room     (result_room),
    .fill_busy       (fill_busy),
    .tap_valid       (tap_valid),
    .tap_head        (tap_head),
    .tap_set         (tap_set),
    .tap_tag         (tap_tag),
    .tap_format      (tap_format),
    .tap_word        (tap_word),
    .tap_lane_valid  (tap_lane_valid),
    .tap_lane_macro  (tap_lane_macro),
    .tap_lane_texel  (tap_lane_texel),
    .tap_lane_weight (tap_lane_weight),
    .bank_busy       (bank_busy),
    .part_valid      (part_valid),
    .part_epoch      (part_epoch),
    .part_mask       (part_mask),
    .part_last       (part_last),
    .part_quad_last  (part_quad_last)
  );

  tmu_accumulator #(
    .T (T)
  ) u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .ret_valid      (ret_valid),
    .ret_miss       (ret_miss),
    .ret_data       (ret_data),
    .part_valid     (part_valid),
    .part_epoch     (part_epoch),
    .part_mask      (part_mask),
    .part_last      (part_last),
    .part_quad_last (part_quad_last),
    .oldest_slot    (oldest_slot),
    .oldest_filter   (oldest_filter),
    .oldest_fraction (oldest_fraction),
    .oldest_ratio    (oldest_ratio),
    .quad_done      (quad_done),
    .rewind_valid   (rewind_valid),
    .rewind_slot    (rewind_slot),
    .rewind_group   (rewind_group),
    .rewind_mask    (rewind_mask),
    .rewind_full    (rewind_full),
    .result_room    (result_room),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .results_empty  (results_empty)
  );

  // each flag is a register of the next state
  assign idle = queue_empty && slots_empty && results_empty;

  // hit latency: a part leaves the scheduler's register at edge 0 and comes
  // back from its bank at edge 7, so the accumulator input register takes it
  // at edge 8, the part sum at edge 9 and the accumulate at edge 10
  // The synchronized reset is unknown for its first edges in a four-state
  // start, so only a known high reset enables the check.
  for (genvar b = 0; b < 4; b++) begin : g_latency
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ret_valid[b] == $past(tap_valid[b], BANK_LATENCY));
  end

endmodule
