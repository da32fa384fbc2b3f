module tmu_scheduler
  import tmu_pkg::*;
#(
  parameter int T = TEXELS_PER_BANK,
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // tap groups from the address generator
  input  logic                in_valid,
  input  logic [447:0]        in_line,
  input  logic [15:0]         in_macro,
  input  logic [31:0]         in_word,
  input  logic [63:0]         in_texel,
  input  logic [143:0]        in_weight,
  input  logic [TAG_BITS-1:0] in_tag,

  // expander control
  output logic                restart_valid,
  output logic [4:0]          restart_slot,
  output logic [4:0]          restart_group,
  output logic [1:0]          restart_epoch,
  output logic                hold,

  // rewind from the accumulators
  input  logic                rewind_valid,
  input  logic [4:0]          rewind_slot,
  input  logic [4:0]          rewind_group,
  input  logic [15:0]         rewind_mask,
  input  logic                rewind_full,
  input  logic                result_room,
  input  logic [3:0]          fill_busy,

  // banks
  output logic [3:0]          tap_valid,
  output logic [3:0]          tap_head,
  output logic [19:0]         tap_set,
  output logic [91:0]         tap_tag,
  output logic [11:0]         tap_format,
  output logic [15:0]         tap_word,
  output logic [4*T-1:0]      tap_lane_valid,
  output logic [4*T-1:0]      tap_lane_macro,
  output logic [16*T-1:0]     tap_lane_texel,
  output logic [36*T-1:0]     tap_lane_weight,
  output logic [3:0]          bank_busy,

  // part record at the accumulator input register
  output logic                part_valid,
  output logic                part_epoch,
  output logic [15:0]         part_mask,
  output logic                part_last,
  output logic                part_quad_last
);

  localparam int DELAY = BANK_LATENCY + 2;

  // tag fields set by the expander
  localparam int TAG_EPOCH = 0;
  localparam int TAG_FORMAT = 2;
  localparam int TAG_SLOT = 5;
  localparam int TAG_GROUP = 10;
  localparam int TAG_QUAD_LAST = 15;

  // group being split
  logic                cur_valid;
  logic [447:0]        cur_line;
  logic [15:0]         cur_macro;
  logic [31:0]         cur_word;
  logic [63:0]         cur_texel;
  logic [143:0]        cur_weight;
  logic [TAG_BITS-1:0] cur_tag;
  logic [15:0]         cur_left;
  logic [15:0]         cur_part;

  logic [1:0]  group_epoch;
  logic        part_epoch_now;
  logic        resume_valid;
  logic [15:0] resume_mask;
  logic        waiting;
  logic        waiting_full;
  logic [3:0]  fill_seen;
  logic [3:0]  busy_count [4];

  // part records, index 0 beside the bank outputs
  logic [DELAY-1:0] rec_valid;
  logic [DELAY-1:0] rec_epoch;
  logic [15:0]      rec_mask [DELAY];
  logic [DELAY-1:0] rec_last;
  logic [DELAY-1:0] rec_quad_last;
  logic             drained;

  logic                arrival;
  logic                drop;
  logic                source_valid;
  logic [447:0]        src_line;
  logic [15:0]         src_macro;
  logic [31:0]         src_word;
  logic [63:0]         src_texel;
  logic [143:0]        src_weight;
  logic [TAG_BITS-1:0] src_tag;
  logic [15:0]         left;
  logic [15:0]         open_part;
  logic                both;
  logic [15:0]         part;
  logic [15:0]         beat;
  logic [15:0]         left_next;
  logic                issue;
  logic                last_issue;

  assign arrival = in_valid && in_tag[TAG_EPOCH +: 2] == group_epoch && !rewind_valid;
  assign source_valid = cur_valid || arrival;

  assign src_line = cur_valid ? cur_line : in_line;
  assign src_macro = cur_valid ? cur_macro : in_macro;
  assign src_word = cur_valid ? cur_word : in_word;
  assign src_texel = cur_valid ? cur_texel : in_texel;
  assign src_weight = cur_valid ? cur_weight : in_weight;
  assign src_tag = cur_valid ? cur_tag : in_tag;
  assign left = cur_valid ? cur_left : resume_valid ? ~resume_mask : 16'hffff;
  assign open_part = cur_valid ? cur_part : 16'd0;
  assign both = src_tag[TAG_FORMAT +: 3] == FMT_BC3 || src_tag[TAG_FORMAT +: 3] == FMT_BC5;

  // part of each bank: the lowest lane left, then every later lane in its line whose word fits the macros
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] same;
      logic [3:0] fits;
      logic [3:0] take;
      logic [3:0] first;
      logic [3:0] l;
      l = left[4*b +: 4];
      first = l & ~(l - 4'd1);
      take = 4'd0;
      for (int j = 0; j < 4; j++) begin
        same[j] = 1'b0;
        for (int i = 0; i < 4; i++)
          if (first[i] && src_line[28*(4*b+i) +: 28] == src_line[28*(4*b+j) +: 28])
            same[j] = 1'b1;
      end
      for (int j = 0; j < 4; j++) begin
        fits[j] = 1'b1;
        for (int i = 0; i < j; i++)
          if (take[i] && (both || src_macro[4*b+i] == src_macro[4*b+j])
              && src_word[2*(4*b+i) +: 2] != src_word[2*(4*b+j) +: 2])
            fits[j] = 1'b0;
        take[j] = l[j] && same[j] && fits[j];
      end
      part[4*b +: 4] = (T < 4 && open_part[4*b +: 4] != 4'd0) ? open_part[4*b +: 4] : take;
    end
  end

  // beat: at most T taps of the part in each bank, in lane order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      int n;
      n = 0;
      for (int j = 0; j < 4; j++) begin
        beat[4*b+j] = part[4*b+j] && n < T;
        if (part[4*b+j])
          n = n + 1;
      end
    end
  end

  assign left_next = left & ~beat;

  // at four lanes the last part is found without the lane chain: every lane left shares the line and fits
  if (T == 4) begin : g_last_full
    logic [3:0] fits_all;
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        fits_all[b] = 1'b1;
        for (int j = 1; j < 4; j++)
          for (int i = 0; i < j; i++)
            if (left[4*b+i] && left[4*b+j]
                && (src_line[28*(4*b+i) +: 28] != src_line[28*(4*b+j) +: 28]
                    || ((both || src_macro[4*b+i] == src_macro[4*b+j])
                        && src_word[2*(4*b+i) +: 2] != src_word[2*(4*b+j) +: 2])))
              fits_all[b] = 1'b0;
      end
    end
    assign last_issue = fits_all == 4'hf;
  end else begin : g_last_beats
    assign last_issue = left_next == 16'd0;
  end

  assign issue = source_valid && !waiting && !rewind_valid;

  // bank fields of the beat
  logic [3:0]        beat_any;
  logic [19:0]       beat_set;
  logic [91:0]       beat_tag;
  logic [15:0]       beat_word;
  logic [4*T-1:0]    lane_valid;
  logic [4*T-1:0]    lane_macro;
  logic [16*T-1:0]   lane_texel;
  logic [36*T-1:0]   lane_weight;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [27:0] line;
      logic [3:0]  word;
      int          n;
      line = 28'd0;
      word = 4'd0;
      for (int j = 3; j >= 0; j--)
        if (beat[4*b+j])
          line = src_line[28*(4*b+j) +: 28];
      for (int j = 0; j < 4; j++) begin
        if (beat[4*b+j] && (both || !src_macro[4*b+j]))
          word[1:0] = word[1:0] | src_word[2*(4*b+j) +: 2];
        if (beat[4*b+j] && (both || src_macro[4*b+j]))
          word[3:2] = word[3:2] | src_word[2*(4*b+j) +: 2];
      end
      beat_any[b] = beat[4*b +: 4] != 4'd0;
      beat_set[5*b +: 5] = line[4:0];
      beat_tag[23*b +: 23] = line[27:5];
      beat_word[4*b +: 4] = word;

      // at four lanes lane j is pixel j; fewer lanes are filled in lane order
      for (int l = 0; l < T; l++) begin
        lane_valid[T*b+l] = 1'b0;
        lane_macro[T*b+l] = 1'b0;
        lane_texel[4*(T*b+l) +: 4] = 4'd0;
        lane_weight[9*(T*b+l) +: 9] = 9'd0;
      end
      n = 0;
      for (int j = 0; j < 4; j++) begin
        if (T == 4 || beat[4*b+j]) begin
          for (int l = 0; l < T; l++) begin
            if (l == n) begin
              lane_valid[T*b+l] = beat[4*b+j];
              lane_macro[T*b+l] = src_macro[4*b+j];
              lane_texel[4*(T*b+l) +: 4] = src_texel[4*(4*b+j) +: 4];
              lane_weight[9*(T*b+l) +: 9] = src_weight[9*(4*b+j) +: 9];
            end
          end
          n = n + 1;
        end
      end
    end
  end

  // group register; an arrival is kept when the group before it leaves in the same cycle
  logic finish;
  logic keep;

  assign finish = issue && last_issue;
  assign keep = !cur_valid || finish;
  assign drop = arrival && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      resume_valid <= 1'b0;
    end else if (rewind_valid) begin
      cur_valid <= 1'b0;
      resume_valid <= 1'b1;
    end else begin
      if (cur_valid)
        cur_valid <= !finish || arrival;
      else
        cur_valid <= arrival && !finish;
      if (arrival && !cur_valid)
        resume_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      cur_line <= in_line;
      cur_macro <= in_macro;
      cur_word <= in_word;
      cur_texel <= in_texel;
      cur_weight <= in_weight;
      cur_tag <= in_tag;
    end
    if (rewind_valid)
      resume_mask <= rewind_mask;
    if (cur_valid && finish) begin
      cur_left <= 16'hffff;
      cur_part <= 16'd0;
    end else begin
      cur_left <= issue ? left_next : left;
      cur_part <= (T < 4 && issue) ? part & ~beat : open_part;
    end
  end

  // restarts: a rewind goes back to the missed part, a dropped group is fetched again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
      restart_slot <= 5'd0;
      restart_group <= 5'd0;
      restart_epoch <= 2'd0;
      group_epoch <= 2'd0;
      part_epoch_now <= 1'b0;
      waiting <= 1'b0;
      waiting_full <= 1'b0;
      fill_seen <= 4'd0;
    end else begin
      fill_seen <= fill_busy;
      restart_valid <= rewind_valid || drop;
      if (rewind_valid) begin
        restart_slot <= rewind_slot;
        restart_group <= rewind_group;
        restart_epoch <= group_epoch + 2'd1;
        group_epoch <= group_epoch + 2'd1;
        part_epoch_now <= !part_epoch_now;
        waiting <= 1'b1;
        waiting_full <= rewind_full;
      end else begin
        if (drop) begin
          restart_slot <= in_tag[TAG_SLOT +: 5];
          restart_group <= in_tag[TAG_GROUP +: 5];
          restart_epoch <= group_epoch + 2'd1;
          group_epoch <= group_epoch + 2'd1;
        end
        if (waiting && drained && fill_seen == 4'd0 && (!waiting_full || result_room))
          waiting <= 1'b0;
      end
    end
  end

  assign hold = waiting;

  // bank outputs, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 4'd0;
      tap_head <= 4'd0;
    end else begin
      tap_valid <= issue ? beat_any : 4'd0;
      tap_head <= (issue && drained) ? beat_any : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tap_set <= beat_set;
      tap_tag <= beat_tag;
      tap_format <= {4{src_tag[TAG_FORMAT +: 3]}};
      tap_word <= beat_word;
      tap_lane_valid <= lane_valid;
      tap_lane_macro <= lane_macro;
      tap_lane_texel <= lane_texel;
      tap_lane_weight <= lane_weight;
    end
  end

  // clock gate requests: a bank stays enabled for 16 cycles after each part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        busy_count[b] <= 4'd0;
      bank_busy <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issue && beat_any[b])
          busy_count[b] <= 4'd15;
        else if (busy_count[b] != 4'd0)
          busy_count[b] <= busy_count[b] - 4'd1;
        bank_busy[b] <= (issue && beat_any[b]) || busy_count[b] != 4'd0;
      end
    end
  end

  // part records travel beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_valid <= '0;
    else
      rec_valid <= {rec_valid[DELAY-2:0], issue};
  end

  always_ff @(posedge clk) begin
    rec_epoch <= {rec_epoch[DELAY-2:0], part_epoch_now};
    rec_last <= {rec_last[DELAY-2:0], last_issue};
    rec_quad_last <= {rec_quad_last[DELAY-2:0], src_tag[TAG_QUAD_LAST] && last_issue};
    rec_mask[0] <= beat;
    for (int k = 1; k < DELAY; k++)
      rec_mask[k] <= rec_mask[k-1];
  end

  assign drained = rec_valid == '0;
  assign part_valid = rec_valid[DELAY-1];
  assign part_epoch = rec_epoch[DELAY-1];
  assign part_mask = rec_mask[DELAY-1];
  assign part_last = rec_last[DELAY-1];
  assign part_quad_last = rec_quad_last[DELAY-1];

endmodule
