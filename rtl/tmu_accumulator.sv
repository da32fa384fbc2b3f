module tmu_accumulator
  import tmu_pkg::*;
#(
  parameter int T = TEXELS_PER_BANK
) (
  input  logic           clk,
  input  logic           rst_n,

  // bank returns, edge 7 in the banks
  input  logic [3:0]     ret_valid,
  input  logic [3:0]     ret_miss,
  input  logic [256*T-1:0] ret_data,

  // part record, edge 8
  input  logic           part_valid,
  input  logic           part_epoch,
  input  logic [15:0]    part_mask,
  input  logic           part_last,
  input  logic           part_quad_last,

  // oldest quad
  input  logic [4:0]     oldest_slot,
  input  logic [1:0]     oldest_filter,
  input  logic [7:0]     oldest_fraction,
  input  logic [4:0]     oldest_ratio,
  output logic           quad_done,

  output logic           rewind_valid,
  output logic [4:0]     rewind_slot,
  output logic [4:0]     rewind_group,
  output logic [15:0]    rewind_mask,
  output logic           rewind_full,
  output logic           result_room,

  output logic           rsp_valid,
  input  logic           rsp_ready,
  output logic [255:0]   rsp_data,
  output logic           results_empty
);

  // result storage: the converter's stages and the two buffer entries
  localparam int DEPTH = CONV_LATENCY + 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 3);

  // edge 8
  logic [3:0]       in_valid;
  logic [3:0]       in_miss;
  logic [256*T-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 4'd0;
    else
      in_valid <= ret_valid;
    in_miss <= ret_miss;
    in_data <= ret_data;
  end

  // retire in order; the first missed part and every part after it are dropped
  logic        epoch;
  logic [4:0]  group;
  logic [15:0] retired;
  logic        live;
  logic        missed;
  logic        full;
  logic        retire;
  logic        rewind;
  logic        stall;

  // A part is also dropped while a finished total waits for the converter and the sum stage is taken,
  // because the two stages are held then.
  assign live = part_valid && part_epoch == epoch;
  assign missed = (in_valid & in_miss) != 4'd0;
  assign full = part_quad_last && !result_room;
  assign retire = live && !missed && !full && !stall;
  assign rewind = live && (missed || full || stall);
  assign quad_done = retire && part_quad_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      group <= 5'd0;
      retired <= 16'd0;
      rewind_valid <= 1'b0;
    end else begin
      rewind_valid <= rewind;
      if (rewind)
        epoch <= !epoch;
      if (retire) begin
        if (part_last) begin
          retired <= 16'd0;
          group <= part_quad_last ? 5'd0 : group + 5'd1;
        end else
          retired <= retired | part_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      rewind_slot <= oldest_slot;
      rewind_group <= group;
      rewind_mask <= retired;
      rewind_full <= full || stall;
    end
  end

  // room counts the results in the converter and the buffer, empty counts every accepted quad
  logic                  pop;
  logic                  conv_take;
  logic [COUNT_BITS-1:0] results;
  logic [COUNT_BITS-1:0] results_next;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_next;

  assign pop = rsp_valid && rsp_ready;
  assign results_next = results + COUNT_BITS'(quad_done) - COUNT_BITS'(pop);
  assign stored_next = stored + COUNT_BITS'(conv_take) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
      stored <= '0;
      result_room <= 1'b0;
      results_empty <= 1'b1;
    end else begin
      results <= results_next;
      stored <= stored_next;
      result_room <= stored_next < COUNT_BITS'(DEPTH);
      results_empty <= results_next == '0;
    end
  end

  // part sums per pixel and channel, edge 9
  logic [15:0] part_sum [16];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] sum;
        sum = 16'd0;
        for (int b = 0; b < 4; b++) begin
          int lane;
          if (T == 4)
            lane = p;
          else begin
            lane = 0;
            for (int j = 0; j < p; j++)
              if (part_mask[4*b+j])
                lane = lane + 1;
          end
          if (part_mask[4*b+p] && lane < T)
            sum = sum + in_data[256*T/4*b + 64*lane + 16*c +: 16];
        end
        part_sum[4*p+c] = sum;
      end
    end
  end

  logic [8:0]  mip_weight;

  assign mip_weight = (oldest_filter == FILTER_BILINEAR) ? 9'd256
                    : group[0] ? {1'b0, oldest_fraction} : 9'd256 - {1'b0, oldest_fraction};

  logic        sum_valid;
  logic        sum_quad_last;
  logic [15:0] sum [16];
  logic [8:0]  sum_weight;
  logic [4:0]  sum_ratio;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else if (!stall)
      sum_valid <= retire;
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      sum_quad_last <= part_quad_last;
      sum <= part_sum;
      sum_weight <= mip_weight;
      sum_ratio <= oldest_ratio;
    end
  end

  // accumulators, edge 10; a quad's first part overwrites the last quad's total
  logic         fresh;
  logic         conv_valid;
  logic         conv_slow;
  logic [4:0]   conv_ratio;
  logic [511:0] acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      conv_valid <= 1'b0;
    end else if (acc_free) begin
      conv_valid <= sum_valid && sum_quad_last;
      if (sum_valid)
        fresh <= sum_quad_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && acc_free) begin
      for (int k = 0; k < 16; k++)
        acc[32*k +: 32] <= (fresh ? 32'd0 : acc[32*k +: 32]) + 32'(sum_weight * sum[k]);
      conv_ratio <= sum_ratio;
      conv_slow <= (sum_ratio & (sum_ratio - 5'd1)) != 5'd0;
    end
  end

  // A retired part reaches the sum stage at edge 9 and the accumulate at edge
  // 10 unless a slow total holds the converter.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) retire |=> sum_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sum_valid && !acc_free |-> conv_valid);

  // converter handoff
  // A stall can bring two slow totals closer than the converter's multipliers allow, counted in the
  // cycles that it advances, so a slow total waits until the last one is 4 such cycles old.
  logic         advance;
  logic         buffer_ready;
  logic         out_valid;
  logic [255:0] out_rgba;
  logic [2:0]   slow_recent;
  logic         conv_send;
  logic         acc_free;

  assign conv_send = conv_valid && !(conv_slow && slow_recent != 3'd0);
  assign conv_take = conv_send && advance;
  assign acc_free = !conv_valid || conv_take;
  assign stall = sum_valid && !acc_free;
  assign advance = !out_valid || buffer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slow_recent <= 3'd0;
    else if (advance)
      slow_recent <= {slow_recent[1:0], conv_send && conv_slow};
  end

  // converter and result buffer
  tmu_fp16_convert #(
    .TAG_BITS (1)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (conv_send),
    .in_acc    (acc),
    .in_ratio  (conv_ratio),
    .in_tag    (1'b0),
    .out_valid (out_valid),
    .out_rgba  (out_rgba),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_tag   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  tmu_result_buffer u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (buffer_ready),
    .in_data   (out_rgba),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

endmodule
