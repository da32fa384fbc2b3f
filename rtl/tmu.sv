module tmu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic         shd_req_valid,
  output logic         shd_req_ready,
  input  logic [255:0] shd_req_coord,
  input  logic [31:0]  shd_req_desc,

  output logic         shd_rsp_valid,
  input  logic         shd_rsp_ready,
  output logic [255:0] shd_rsp_data,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [39:0]  mem_req_addr,
  output logic         mem_req_size,
  output logic [2:0]   mem_req_tag,

  input  logic         mem_fill_valid,
  input  logic [2:0]   mem_fill_tag,
  input  logic [127:0] mem_fill_data,
  output logic         mem_fill_credit,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  localparam int T = tmu_pkg::TEXELS_PER_BANK;

  // the interconnect decodes the upper address bits; burst, protection and lock do not change a register access
  /* verilator lint_off UNUSEDSIGNAL */
  logic ahb_ignored;
  assign ahb_ignored = ^{ahb_haddr[31:8], ahb_hburst, ahb_hprot, ahb_hmastlock};
  /* verilator lint_on UNUSEDSIGNAL */

  // resets and their crossings
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_n_fabric;
  logic fabric_rst_n_core;
  logic fabric_rst_n_echo;

  tmu_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tmu_reset_sync u_reset_fabric (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  tmu_sync u_sync_core_reset (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_n_fabric)
  );

  tmu_sync u_sync_fabric_reset (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_n_core)
  );

  tmu_sync u_sync_fabric_reset_echo (
    .clk (hclk),
    .d   (fabric_rst_n_core),
    .q   (fabric_rst_n_echo)
  );

  // register handshake
  logic        req_toggle;
  logic        req_toggle_core;
  logic [3:0]  req_index;
  logic        req_write;
  logic [1:0]  req_command;
  logic        ack_toggle;
  logic        ack_toggle_fabric;
  logic [31:0] resp_data;
  logic        core_active;
  logic        core_loaded;
  logic        core_active_fabric;
  logic        core_loaded_fabric;
  logic [39:6] shadow_tex_base;
  logic [39:5] shadow_desc_base;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  tmu_sync u_sync_request (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_toggle_core)
  );

  tmu_sync u_sync_answer (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_toggle_fabric)
  );

  tmu_sync #(.WIDTH(2)) u_sync_state (
    .clk (hclk),
    .d   ({core_loaded, core_active}),
    .q   ({core_loaded_fabric, core_active_fabric})
  );

  tmu_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn_sync   (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[7:0]),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hwdata         (ahb_hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_in_reset  (!core_rst_n_fabric),
    .core_active    (core_active_fabric),
    .core_loaded    (core_loaded_fabric),
    .core_saw_reset (!fabric_rst_n_echo),
    .req_toggle     (req_toggle),
    .req_index      (req_index),
    .req_write      (req_write),
    .req_command    (req_command),
    .ack_toggle     (ack_toggle_fabric),
    .resp_data      (resp_data),
    .tex_base       (shadow_tex_base),
    .desc_base      (shadow_desc_base)
  );

  // core registers and command sequence
  logic [39:6] tex_base;
  logic [39:5] desc_base;
  logic        accept;
  logic        front_idle;
  logic        core_idle;
  logic        request_idle;
  logic        miss_idle;
  logic        tap_flush;
  logic        desc_clear;
  logic        line_sent;
  logic        beat_dropped;
  logic        rsp_valid;

  tmu_core_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fabric_in_reset  (!fabric_rst_n_core),
    .req_toggle       (req_toggle_core),
    .req_index        (req_index),
    .req_write        (req_write),
    .req_command      (req_command),
    .shadow_tex_base  (shadow_tex_base),
    .shadow_desc_base (shadow_desc_base),
    .ack_toggle       (ack_toggle),
    .resp_data        (resp_data),
    .active           (core_active),
    .loaded           (core_loaded),
    .tex_base         (tex_base),
    .desc_base        (desc_base),
    .accept           (accept),
    .front_idle       (front_idle),
    .core_idle        (core_idle),
    .request_idle     (request_idle),
    .miss_idle        (miss_idle),
    .tap_flush        (tap_flush),
    .desc_clear       (desc_clear),
    .line_sent        (line_sent),
    .beat_dropped     (beat_dropped),
    .quad_returned    (rsp_valid & shd_rsp_ready)
  );

  // request input
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_coord;
  logic [63:0]  in_desc;
  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [39:5]  desc_req_addr;
  logic         desc_fill_valid;
  logic         desc_fill_beat;
  logic [63:0]  desc_fill_data;
  logic         req_ready;

  tmu_request_input u_request (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .shd_req_valid   (shd_req_valid),
    .shd_req_ready   (req_ready),
    .shd_req_coord   (shd_req_coord),
    .shd_req_desc    (shd_req_desc),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_coord        (in_coord),
    .in_desc         (in_desc),
    .accept          (accept),
    .desc_base       (desc_base),
    .desc_clear      (desc_clear),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_addr   (desc_req_addr),
    .desc_fill_valid (desc_fill_valid),
    .desc_fill_beat  (desc_fill_beat),
    .desc_fill_data  (desc_fill_data),
    .idle            (request_idle)
  );

  // front end and core clock
  logic core_enable;
  logic core_clk;

  // front end and core pipeline
  logic         q_wr_valid;
  logic         q_wr_ready;
  logic [127:0] q_wr_data;
  logic         slot_free_valid;
  logic [4:0]   slot_free_id;
  logic         slot_take;
  logic [63:0]  slot_info;

  tmu_front u_front (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_coord        (in_coord),
    .in_desc         (in_desc),
    .q_wr_valid      (q_wr_valid),
    .q_wr_ready      (q_wr_ready),
    .q_wr_data       (q_wr_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .slot_take       (slot_take),
    .slot_info       (slot_info),
    .idle            (front_idle)
  );

  logic [3:0]       tap_valid;
  logic [3:0]       tap_head;
  logic [19:0]      tap_set;
  logic [91:0]      tap_tag;
  logic [11:0]      tap_format;
  logic [15:0]      tap_word;
  logic [4*T-1:0]   tap_lane_valid;
  logic [4*T-1:0]   tap_lane_macro;
  logic [16*T-1:0]  tap_lane_texel;
  logic [36*T-1:0]  tap_lane_weight;
  logic [3:0]       ret_valid;
  logic [3:0]       ret_miss;
  logic [256*T-1:0] ret_data;
  logic [3:0]       fill_busy;
  logic [3:0]       bank_busy;

  tmu_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .q_wr_valid      (q_wr_valid),
    .q_wr_ready      (q_wr_ready),
    .q_wr_data       (q_wr_data),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id),
    .slot_take       (slot_take),
    .slot_info       (slot_info),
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
    .ret_valid       (ret_valid),
    .ret_miss        (ret_miss),
    .ret_data        (ret_data),
    .fill_busy       (fill_busy),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (shd_rsp_ready),
    .rsp_data        (shd_rsp_data),
    .bank_busy       (bank_busy),
    .idle            (core_idle)
  );

  // miss and fill
  logic [3:0]   miss_valid;
  logic [3:0]   miss_ready;
  logic [111:0] miss_line;
  logic [3:0]   fill_valid;
  logic [7:0]   fill_beat;
  logic [511:0] fill_data;
  logic         req_valid;
  logic         credit;

  tmu_miss_fill u_miss (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tex_base        (tex_base),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_line       (miss_line),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_busy       (fill_busy),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_addr   (desc_req_addr),
    .desc_fill_valid (desc_fill_valid),
    .desc_fill_beat  (desc_fill_beat),
    .desc_fill_data  (desc_fill_data),
    .mem_req_valid   (req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_req_size    (mem_req_size),
    .mem_req_tag     (mem_req_tag),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_tag    (mem_fill_tag),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (credit),
    .line_sent       (line_sent),
    .beat_dropped    (beat_dropped),
    .idle            (miss_idle)
  );

  // front end and core clock, closed while nothing is in flight
  tmu_core_gate_ctrl u_core_gate_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .shd_req_valid  (shd_req_valid),
    .mem_fill_valid (mem_fill_valid),
    .req_toggle     (req_toggle_core),
    .request_idle   (request_idle),
    .front_idle     (front_idle),
    .core_idle      (core_idle),
    .miss_idle      (miss_idle),
    .active         (core_active),
    .fill_busy      (fill_busy),
    .enable         (core_enable)
  );

  tmu_clock_gate u_core_gate (.clk(clk), .enable(core_enable), .test_enable(scan_en), .gated_clk(core_clk));

  // bank clocks
  logic [3:0] bank_enable;
  logic [3:0] bank_clk;

  tmu_bank_gate_ctrl u_gate_ctrl (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tap_valid (tap_valid),
    .bank_busy (bank_busy),
    .fill_busy (fill_busy),
    .tap_flush (tap_flush),
    .enable    (bank_enable)
  );

  tmu_clock_gate u_bank_gate0 (.clk(clk), .enable(bank_enable[0]), .test_enable(scan_en), .gated_clk(bank_clk[0]));
  tmu_clock_gate u_bank_gate1 (.clk(clk), .enable(bank_enable[1]), .test_enable(scan_en), .gated_clk(bank_clk[1]));
  tmu_clock_gate u_bank_gate2 (.clk(clk), .enable(bank_enable[2]), .test_enable(scan_en), .gated_clk(bank_clk[2]));
  tmu_clock_gate u_bank_gate3 (.clk(clk), .enable(bank_enable[3]), .test_enable(scan_en), .gated_clk(bank_clk[3]));

  // banks, with the scan chain passed from one to the next
  logic [4:0] scan_chain;

  assign scan_chain[0] = scan_in;

  tmu_bank u_bank0 (
    .clk             (bank_clk[0]),
    .rst_n           (core_rst_n),
    .tap_valid       (tap_valid[0]),
    .tap_head        (tap_head[0]),
    .tap_flush       (tap_flush),
    .tap_set         (tap_set[0 +: 5]),
    .tap_tag         (tap_tag[0 +: 23]),
    .tap_format      (tap_format[0 +: 3]),
    .tap_word        (tap_word[0 +: 4]),
    .tap_lane_valid  (tap_lane_valid[0 +: T]),
    .tap_lane_macro  (tap_lane_macro[0 +: T]),
    .tap_lane_texel  (tap_lane_texel[0 +: 4*T]),
    .tap_lane_weight (tap_lane_weight[0 +: 9*T]),
    .ret_valid       (ret_valid[0]),
    .ret_miss        (ret_miss[0]),
    .ret_data        (ret_data[0 +: 64*T]),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready[0]),
    .miss_line       (miss_line[0 +: 28]),
    .fill_valid      (fill_valid[0]),
    .fill_beat       (fill_beat[0 +: 2]),
    .fill_data       (fill_data[0 +: 128]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  tmu_bank u_bank1 (
    .clk             (bank_clk[1]),
    .rst_n           (core_rst_n),
    .tap_valid       (tap_valid[1]),
    .tap_head        (tap_head[1]),
    .tap_flush       (tap_flush),
    .tap_set         (tap_set[5 +: 5]),
    .tap_tag         (tap_tag[23 +: 23]),
    .tap_format      (tap_format[3 +: 3]),
    .tap_word        (tap_word[4 +: 4]),
    .tap_lane_valid  (tap_lane_valid[T +: T]),
    .tap_lane_macro  (tap_lane_macro[T +: T]),
    .tap_lane_texel  (tap_lane_texel[4*T +: 4*T]),
    .tap_lane_weight (tap_lane_weight[9*T +: 9*T]),
    .ret_valid       (ret_valid[1]),
    .ret_miss        (ret_miss[1]),
    .ret_data        (ret_data[64*T +: 64*T]),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready[1]),
    .miss_line       (miss_line[28 +: 28]),
    .fill_valid      (fill_valid[1]),
    .fill_beat       (fill_beat[2 +: 2]),
    .fill_data       (fill_data[128 +: 128]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  tmu_bank u_bank2 (
    .clk             (bank_clk[2]),
    .rst_n           (core_rst_n),
    .tap_valid       (tap_valid[2]),
    .tap_head        (tap_head[2]),
    .tap_flush       (tap_flush),
    .tap_set         (tap_set[10 +: 5]),
    .tap_tag         (tap_tag[46 +: 23]),
    .tap_format      (tap_format[6 +: 3]),
    .tap_word        (tap_word[8 +: 4]),
    .tap_lane_valid  (tap_lane_valid[2*T +: T]),
    .tap_lane_macro  (tap_lane_macro[2*T +: T]),
    .tap_lane_texel  (tap_lane_texel[8*T +: 4*T]),
    .tap_lane_weight (tap_lane_weight[18*T +: 9*T]),
    .ret_valid       (ret_valid[2]),
    .ret_miss        (ret_miss[2]),
    .ret_data        (ret_data[128*T +: 64*T]),
    .miss_valid      (miss_valid[2]),
    .miss_ready      (miss_ready[2]),
    .miss_line       (miss_line[56 +: 28]),
    .fill_valid      (fill_valid[2]),
    .fill_beat       (fill_beat[4 +: 2]),
    .fill_data       (fill_data[256 +: 128]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  tmu_bank u_bank3 (
    .clk             (bank_clk[3]),
    .rst_n           (core_rst_n),
    .tap_valid       (tap_valid[3]),
    .tap_head        (tap_head[3]),
    .tap_flush       (tap_flush),
    .tap_set         (tap_set[15 +: 5]),
    .tap_tag         (tap_tag[69 +: 23]),
    .tap_format      (tap_format[9 +: 3]),
    .tap_word        (tap_word[12 +: 4]),
    .tap_lane_valid  (tap_lane_valid[3*T +: T]),
    .tap_lane_macro  (tap_lane_macro[3*T +: T]),
    .tap_lane_texel  (tap_lane_texel[12*T +: 4*T]),
    .tap_lane_weight (tap_lane_weight[27*T +: 9*T]),
    .ret_valid       (ret_valid[3]),
    .ret_miss        (ret_miss[3]),
    .ret_data        (ret_data[192*T +: 64*T]),
    .miss_valid      (miss_valid[3]),
    .miss_ready      (miss_ready[3]),
    .miss_line       (miss_line[84 +: 28]),
    .fill_valid      (fill_valid[3]),
    .fill_beat       (fill_beat[6 +: 2]),
    .fill_data       (fill_data[384 +: 128]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

  assign scan_out = scan_chain[4];

  // Quiet cycles are counted only for the check below, so synthesis drops the
  // counter. The gated clocks are sampled at the falling edge of clk, where a
  // pulse passed by an open gate is still high.
  localparam int QUIET_CYCLES = 32;

  logic       quiet;
  logic       quiet_toggle;
  logic [5:0] quiet_count;

  assign quiet = core_rst_n && !scan_en && !test_mode && !shd_req_valid && !mem_fill_valid
              && req_toggle_core == quiet_toggle && request_idle && front_idle && core_idle && miss_idle
              && !core_active && !tap_flush && fill_busy == 4'd0 && tap_valid == 4'd0 && bank_busy == 4'd0;

  always_ff @(posedge clk) begin
    quiet_toggle <= req_toggle_core;
    if (!quiet)
      quiet_count <= '0;
    else if (quiet_count != 6'(QUIET_CYCLES))
      quiet_count <= quiet_count + 1'b1;
  end

  assert property (@(negedge clk) disable iff (core_rst_n !== 1'b1)
                   quiet && quiet_count == 6'(QUIET_CYCLES) |-> !core_clk && bank_clk == 4'd0);

  assign shd_req_ready = req_ready;
  assign shd_rsp_valid = rsp_valid;
  assign mem_req_valid = req_valid;
  assign mem_fill_credit = credit;
  assign ahb_hrdata = hrdata;
  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp = hresp;

endmodule
