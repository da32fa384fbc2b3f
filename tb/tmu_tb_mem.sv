`timescale 1ns/1ps

module tmu_tb_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic         req_size,
  input  logic [2:0]   req_tag,
  output logic         fill_valid,
  output logic [2:0]   fill_tag,
  output logic [127:0] fill_data,
  input  logic         fill_credit
);

  localparam int FILL_ENTRIES = 4;

  // memory image by beat address
  logic [127:0] mem [logic [35:0]];

  // knobs
  int ready_pct = 100;
  int beat_pct = 100;
  int latency_min = 8;
  int latency_max = 8;
  // cycles before the first beat of every line request, when not zero
  int line_delay = 0;

  // bases of the core, before and after the last command
  logic [39:0] tex_base [2];
  logic [39:0] desc_base [2];

  // counts since the last core reset
  int line_requests = 0;
  int desc_requests = 0;
  int beats = 0;
  int dropped_sent = 0;
  int unmapped = 0;
  int credits = 0;
  int errors = 0;
  int progress = 0;

  // beats with no outstanding tag, still to send
  int inject_tags [$];

  // outstanding requests by tag
  bit          busy [8];
  logic [35:0] first_beat [8];
  int          beats_total [8];
  int          beats_sent [8];
  longint      due [8];
  longint      cycle = 0;
  int          freed = -1;
  int          reset_edges = 0;
  int          reset_grace = 0;

  bit          stalled = 0;
  logic [43:0] stalled_req = '0;

  initial begin
    req_ready = 0;
    fill_valid = 0;
    fill_tag = 0;
    fill_data = '0;
    for (int t = 0; t < 8; t++) begin
      busy[t] = 0;
      first_beat[t] = '0;
      beats_total[t] = 0;
      beats_sent[t] = 0;
      due[t] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      tex_base[i] = '0;
      desc_base[i] = '0;
    end
  end

  // image access for the case reader, false when a merged beat differs
  function automatic bit store(logic [35:0] beat, logic [127:0] data, bit merge);
    bit same = 1;
    // a read of a missing key would add it, so look first
    if (merge && mem.exists(beat)) same = mem[beat] == data;
    mem[beat] = data;
    return same;
  endfunction

  function automatic void clear();
    mem.delete();
  endfunction

  // copies the image of one texture window onto another, as software rewrites a texture
  function automatic void copy_window(logic [39:0] from, logic [39:0] to);
    logic [127:0] image [logic [35:0]];
    foreach (mem[a])
      if (in_window({a, 4'b0}, from, 34)) image[a - from[39:4] + to[39:4]] = mem[a];
    foreach (image[a]) mem[a] = image[a];
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0t memory: %s", $realtime, msg);
  endfunction

  function automatic int outstanding();
    int n = 0;
    for (int t = 0; t < 8; t++) n += busy[t];
    return n;
  endfunction

  // a request with beats already on the bus
  function automatic bit fill_in_flight();
    for (int t = 0; t < 8; t++)
      if (busy[t] && beats_sent[t] > 0) return 1;
    return 0;
  endfunction

  function automatic bit in_window(logic [39:0] addr, logic [39:0] base, int log_size);
    logic [39:0] offset = addr - base;
    return (offset >> log_size) == 0;
  endfunction

  function automatic void take_request();
    int t = req_tag;
    int bytes = req_size ? 64 : 32;
    if (t > 4) begin
      fail($sformatf("request with tag %0d", t));
      return;
    end
    if (busy[t]) fail($sformatf("tag %0d reused while outstanding", t));
    if (req_addr % bytes != 0) fail($sformatf("address %h not aligned to %0d bytes", req_addr, bytes));
    if (t < 4) begin
      line_requests++;
      if (!req_size) fail($sformatf("line request tag %0d of 32 bytes", t));
      if (!in_window(req_addr, tex_base[0], 34) && !in_window(req_addr, tex_base[1], 34))
        fail($sformatf("line address %h outside the texture window", req_addr));
    end else begin
      desc_requests++;
      if (req_addr % 32 != 0 ||
          (!in_window(req_addr, desc_base[0], 37) && !in_window(req_addr, desc_base[1], 37)))
        fail($sformatf("descriptor address %h outside the descriptor table", req_addr));
    end
    busy[t] = 1;
    first_beat[t] = req_addr[39:4];
    beats_total[t] = req_size ? 4 : 2;
    beats_sent[t] = 0;
    due[t] = cycle + longint'($urandom_range(latency_max, latency_min));
    if (t < 4 && line_delay > 0) due[t] = cycle + longint'(line_delay);
  endfunction

  function automatic void send_beat();
    int ready_tags [$];
    int t;
    logic [35:0] a;
    if (inject_tags.size() > 0) begin
      fill_valid <= 1;
      fill_tag <= 3'(inject_tags.pop_front());
      fill_data <= {4{$urandom()}};
      dropped_sent++;
      credits--;
      return;
    end
    for (int i = 0; i < 8; i++)
      if (busy[i] && i != freed && beats_sent[i] < beats_total[i] && due[i] <= cycle) ready_tags.push_back(i);
    if (ready_tags.size() == 0) return;
    t = ready_tags[$urandom_range(ready_tags.size() - 1)];
    a = first_beat[t] + 36'(beats_sent[t]);
    fill_valid <= 1;
    fill_tag <= 3'(t);
    if (mem.exists(a)) begin
      fill_data <= mem[a];
    end else begin
      fill_data <= '0;
      unmapped++;
    end
    beats_sent[t]++;
    beats++;
    credits--;
    if (beats_sent[t] == beats_total[t]) freed = t;
  endfunction

  always @(posedge clk) begin
    cycle++;
    fill_valid <= 0;
    if (!rst_n) begin
      reset_edges++;
      if (armed && reset_edges > reset_grace && (req_valid || fill_credit)) fail("request or credit during core reset");
      for (int t = 0; t < 8; t++) busy[t] = 0;
      freed = -1;
      credits = 0;
      line_requests = 0;
      desc_requests = 0;
      dropped_sent = 0;
      inject_tags.delete();
      stalled = 0;
      req_ready <= 0;
    end else begin
      reset_edges = 0;
      // last beat delivered at this edge frees its tag
      if (freed >= 0) busy[freed] = 0;
      freed = -1;

      if (fill_credit) begin
        credits++;
        progress++;
        if (credits > FILL_ENTRIES) fail($sformatf("%0d credits held, more than the fill buffer", credits));
      end

      if (stalled && (!req_valid || {req_addr, req_size, req_tag} != stalled_req))
        fail("request changed or dropped before it was taken");

      if (req_valid && req_ready) begin
        take_request();
        progress++;
      end
      stalled = req_valid && !req_ready;
      stalled_req = {req_addr, req_size, req_tag};

      if (credits > 0 && $urandom_range(99) < beat_pct) send_beat();
      if (fill_valid) progress++;

      req_ready <= $urandom_range(99) < ready_pct;
    end
  end

endmodule
