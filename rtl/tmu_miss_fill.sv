module tmu_miss_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:6]  tex_base,

  // banks, bank b at [b*W +: W]
  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [111:0] miss_line,
  output logic [3:0]   fill_valid,
  output logic [7:0]   fill_beat,
  output logic [511:0] fill_data,
  output logic [3:0]   fill_busy,

  // descriptor cache
  input  logic         desc_req_valid,
  output logic         desc_req_ready,
  input  logic [39:5]  desc_req_addr,
  output logic         desc_fill_valid,
  output logic         desc_fill_beat,
  output logic [63:0]  desc_fill_data,

  // memory
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [39:0]  mem_req_addr,
  output logic         mem_req_size,
  output logic [2:0]   mem_req_tag,
  input  logic         mem_fill_valid,
  input  logic [2:0]   mem_fill_tag,
  input  logic [127:0] mem_fill_data,
  output logic         mem_fill_credit,

  output logic         line_sent,
  output logic         beat_dropped,
  output logic         idle
);

  localparam int BANKS = tmu_pkg::BANKS;
  localparam logic [2:0] FILL_ENTRIES = 3'd4;

  // bank requests, taken at once and registered before they are merged
  logic [BANKS-1:0] taken_valid;
  logic [27:0]      taken_line [BANKS];

  // line requests; a leader bank's request goes under the tag equal to its bank number
  logic [BANKS-1:0] entry_busy;
  logic [BANKS-1:0] entry_issued;
  logic [BANKS-1:0] entry_sent;
  logic [27:0]      entry_line [BANKS];
  logic [BANKS-1:0] entry_banks [BANKS];
  logic [1:0]       entry_beats [BANKS];

  // descriptor request
  logic             desc_busy;
  logic             desc_issued;
  logic             desc_sent;
  logic [39:5]      desc_addr;
  logic             desc_beat;

  // arriving beat
  logic             arrive_valid;
  logic [2:0]       arrive_tag;
  logic [127:0]     arrive_data;

  logic [2:0]       owed;
  logic [BANKS-1:0] tail;

  // beat matching
  logic       line_match;
  logic       desc_match;
  logic [1:0] arrive_entry;

  assign arrive_entry = arrive_tag[1:0];
  assign line_match = !arrive_tag[2] & entry_busy[arrive_entry] & entry_sent[arrive_entry];
  assign desc_match = (arrive_tag == tmu_pkg::TAG_DESCRIPTOR) & desc_busy & desc_sent;

  // merge onto a request that has had no beat yet, else onto the lowest bank with the same line
  logic [BANKS-1:0] mergeable;
  logic [BANKS-1:0] join_entry [BANKS];
  logic [BANKS-1:0] join_leader [BANKS];
  logic [BANKS-1:0] same_line [BANKS];
  logic [BANKS-1:0] merged;
  logic [BANKS-1:0] leader;

  always_comb begin
    for (int t = 0; t < BANKS; t++)
      mergeable[t] = entry_busy[t] & (entry_beats[t] == 2'd0) & !(arrive_valid & line_match & (arrive_entry == 2'(t)));
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < BANKS; t++) begin
        join_entry[b][t] = taken_valid[b] & mergeable[t] & (entry_line[t] == taken_line[b]);
        same_line[b][t] = (t < b) & taken_valid[t] & (taken_line[t] == taken_line[b]);
      end
      merged[b] = |join_entry[b];
      leader[b] = taken_valid[b] & !merged[b] & !(|same_line[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < BANKS; t++) begin
        if (t == b)
          join_leader[b][t] = leader[b];
        else
          join_leader[b][t] = taken_valid[b] & !merged[b] & same_line[b][t] & leader[t];
      end
    end
  end

  // next memory request: line requests by tag, then the descriptor
  logic             request_load;
  logic [BANKS-1:0] line_pending;
  logic             line_any;
  logic [1:0]       line_pick;
  logic             desc_pending;
  logic             request_taken;

  assign request_load = !mem_req_valid | mem_req_ready;
  assign line_pending = entry_busy & ~entry_issued;
  assign line_any = |line_pending;
  assign desc_pending = desc_busy & !desc_issued;
  assign request_taken = mem_req_valid & mem_req_ready;

  always_comb begin
    line_pick = 2'd0;
    for (int t = BANKS - 1; t >= 0; t--)
      if (line_pending[t])
        line_pick = 2'(t);
  end

  // bank side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready <= '0;
      taken_valid <= '0;
    end else begin
      miss_ready <= '1;
      taken_valid <= miss_valid & miss_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (miss_valid[b] && miss_ready[b])
        taken_line[b] <= miss_line[28*b +: 28];
  end

  // line requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_issued <= '0;
      entry_sent <= '0;
    end else begin
      for (int t = 0; t < BANKS; t++) begin
        if (leader[t]) begin
          entry_busy[t] <= 1'b1;
          entry_issued[t] <= 1'b0;
          entry_sent[t] <= 1'b0;
        end else begin
          if (request_load && line_any && line_pick == 2'(t))
            entry_issued[t] <= 1'b1;
          if (request_taken && mem_req_tag == 3'(t))
            entry_sent[t] <= 1'b1;
          if (arrive_valid && line_match && arrive_entry == 2'(t) && entry_beats[t] == 2'd3)
            entry_busy[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < BANKS; t++) begin
      if (leader[t]) begin
        entry_line[t] <= taken_line[t];
        entry_beats[t] <= 2'd0;
        for (int b = 0; b < BANKS; b++)
          entry_banks[t][b] <= join_leader[b][t];
      end else begin
        for (int b = 0; b < BANKS; b++)
          if (join_entry[b][t])
            entry_banks[t][b] <= 1'b1;
        if (arrive_valid && line_match && arrive_entry == 2'(t))
          entry_beats[t] <= entry_beats[t] + 1'b1;
      end
    end
  end

  // descriptor request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_busy <= 1'b0;
      desc_issued <= 1'b0;
      desc_sent <= 1'b0;
      desc_req_ready <= 1'b0;
    end else begin
      if (desc_req_valid && desc_req_ready) begin
        desc_busy <= 1'b1;
        desc_issued <= 1'b0;
        desc_sent <= 1'b0;
      end else begin
        if (request_load && !line_any && desc_pending)
          desc_issued <= 1'b1;
        if (request_taken && mem_req_tag == tmu_pkg::TAG_DESCRIPTOR)
          desc_sent <= 1'b1;
        if (arrive_valid && desc_match && desc_beat)
          desc_busy <= 1'b0;
      end
      desc_req_ready <= !desc_busy & !(desc_req_valid & desc_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_req_valid && desc_req_ready) begin
      desc_addr <= desc_req_addr;
      desc_beat <= 1'b0;
    end else if (arrive_valid && desc_match) begin
      desc_beat <= 1'b1;
    end
  end

  // memory request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      line_sent <= 1'b0;
    end else begin
      if (request_load)
        mem_req_valid <= line_any | desc_pending;
      line_sent <= request_taken & !mem_req_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      if (line_any) begin
        mem_req_addr <= {tex_base + 34'(entry_line[line_pick]), 6'b0};
        mem_req_size <= 1'b1;
        mem_req_tag <= {1'b0, line_pick};
      end else if (desc_pending) begin
        mem_req_addr <= {desc_addr, 5'b0};
        mem_req_size <= 1'b0;
        mem_req_tag <= tmu_pkg::TAG_DESCRIPTOR;
      end
    end
  end

  // fill beats: registered at the port, then routed or dropped in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= mem_fill_valid;
  end

  always_ff @(posedge clk) begin
    if (mem_fill_valid) begin
      arrive_tag <= mem_fill_tag;
      arrive_data <= mem_fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      desc_fill_valid <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        fill_valid[b] <= arrive_valid & line_match & entry_banks[arrive_entry][b];
      desc_fill_valid <= arrive_valid & desc_match;
      beat_dropped <= arrive_valid & !line_match & !desc_match;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (arrive_valid && line_match && entry_banks[arrive_entry][b]) begin
        fill_beat[2*b +: 2] <= entry_beats[arrive_entry];
        fill_data[128*b +: 128] <= arrive_data;
      end
    end
    if (arrive_valid && desc_match) begin
      desc_fill_beat <= desc_beat;
      desc_fill_data <= arrive_data[63:0];
    end
  end

  // Every beat leaves the arrival register in the cycle after it came, so the
  // four credits never need more storage than that register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= FILL_ENTRIES;
      mem_fill_credit <= 1'b0;
    end else begin
      owed <= owed - {2'b0, owed != 3'd0} + {2'b0, arrive_valid};
      mem_fill_credit <= owed != 3'd0;
    end
  end

  // fill outstanding, held for two cycles after the last beat so that the bank has written its tag
  logic [BANKS-1:0] entry_holds [BANKS];
  logic [BANKS-1:0] held;
  logic [BANKS-1:0] last_beat;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < BANKS; t++)
        entry_holds[b][t] = entry_busy[t] & entry_banks[t][b];
      held[b] = |entry_holds[b];
      last_beat[b] = fill_valid[b] & (fill_beat[2*b +: 2] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      fill_busy <= '0;
      idle <= 1'b1;
    end else begin
      tail <= last_beat;
      fill_busy <= miss_valid | taken_valid | held | last_beat | tail;
      idle <= !(|{miss_valid, taken_valid, held, last_beat, tail, fill_busy}) & !desc_busy & !desc_fill_valid;
    end
  end

endmodule
