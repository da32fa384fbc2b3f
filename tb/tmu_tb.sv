`timescale 1ns/1ps

module tmu_tb;

  localparam int TEXELS_PER_BANK = 4;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int POLL_LIMIT = 4000;
  localparam int IDLE_CYCLES = 1000;
  localparam int RESET_QUADS = 400;
  localparam int FILL_ENTRIES = 4;
  // edges into a reset before the outputs are judged, which the interface sets to none
  localparam int RESET_GRACE = 3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TEX_BASE_LO = 8'h04;
  localparam logic [7:0] REG_TEX_BASE_HI = 8'h08;
  localparam logic [7:0] REG_DESC_BASE_LO = 8'h0C;
  localparam logic [7:0] REG_DESC_BASE_HI = 8'h10;
  localparam logic [7:0] REG_COMMAND = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_FILL_DROPPED = 8'h1C;
  localparam logic [7:0] REG_QUADS = 8'h20;
  localparam logic [7:0] REG_LINE_MISSES = 8'h24;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h544D5501;
  localparam logic [31:0] CMD_LOAD = 32'h1;
  localparam logic [31:0] CMD_INVALIDATE = 32'h2;
  localparam int BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int LOADED = 2;

  // ports of the design
  logic         clk = 0;
  logic         rst_n = 0;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic         scan_in = 0;
  logic         scan_out;
  logic         shd_req_valid = 0;
  logic         shd_req_ready;
  logic [255:0] shd_req_coord = '0;
  logic [31:0]  shd_req_desc = '0;
  logic         shd_rsp_valid;
  logic         shd_rsp_ready = 0;
  logic [255:0] shd_rsp_data;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [39:0]  mem_req_addr;
  logic         mem_req_size;
  logic [2:0]   mem_req_tag;
  logic         mem_fill_valid;
  logic [2:0]   mem_fill_tag;
  logic [127:0] mem_fill_data;
  logic         mem_fill_credit;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         armed = 0;

  tmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shd_req_valid  (shd_req_valid),
    .shd_req_ready  (shd_req_ready),
    .shd_req_coord  (shd_req_coord),
    .shd_req_desc   (shd_req_desc),
    .shd_rsp_valid  (shd_rsp_valid),
    .shd_rsp_ready  (shd_rsp_ready),
    .shd_rsp_data   (shd_rsp_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_size   (mem_req_size),
    .mem_req_tag    (mem_req_tag),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_tag   (mem_fill_tag),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_credit(mem_fill_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  tmu_tb_mem u_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .armed      (armed),
    .req_valid  (mem_req_valid),
    .req_ready  (mem_req_ready),
    .req_addr   (mem_req_addr),
    .req_size   (mem_req_size),
    .req_tag    (mem_req_tag),
    .fill_valid (mem_fill_valid),
    .fill_tag   (mem_fill_tag),
    .fill_data  (mem_fill_data),
    .fill_credit(mem_fill_credit)
  );

  tmu_tb_ahb u_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .armed    (armed),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hburst   (ahb_hburst),
    .hprot    (ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata   (ahb_hwdata),
    .hrdata   (ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string test = "workload";
  string case_root = "tests/cases";
  string case_list = "";
  real   clk_period = 1.0;
  real   hclk_period = 2.5;
  real   hclk_phase = 0.0;
  real   time_limit_ns = 400000.0;
  int    seed = 1;
  bit    random_high_address = 0;

  // offsets with no register
  logic [7:0] offset_list [$] = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC, 8'h02, 8'h05, 8'h17};

  // errors
  int     errors = 0;
  string  first_error = "";
  realtime first_error_time = 0;

  function automatic void fail(string msg);
    if (errors == 0) begin
      first_error = msg;
      first_error_time = $realtime;
    end
    errors++;
    $display("ERROR %0t %s", $realtime, msg);
  endfunction

  // case contents
  string        case_name = "";
  logic [255:0] quad_coord [$];
  logic [31:0]  quad_desc [$];
  logic [255:0] quad_expect [$];
  int           warmup = 0;
  int           line_expect = -1;
  logic [7:0]   reg_offset [$];
  logic [31:0]  reg_value [$];

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 0;
    end
    return 1;
  endfunction

  function automatic int read_regs(string file, ref logic [7:0] offsets [$], ref logic [31:0] values [$]);
    string line;
    logic [7:0]  offset;
    logic [31:0] word;
    int fd = $fopen(file, "r");
    offsets.delete();
    values.delete();
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) begin
      if (blank(line)) continue;
      if ($sscanf(line, "%h %h", offset, word) != 2) fail($sformatf("%s: bad line '%s'", file, line));
      offsets.push_back(offset);
      values.push_back(word);
    end
    $fclose(fd);
    return offsets.size();
  endfunction

  function automatic int read_quads(string file, ref logic [255:0] coords [$], ref logic [31:0] descs [$],
                                    ref logic [255:0] expects [$]);
    string line;
    logic [255:0] coord;
    logic [31:0]  desc;
    logic [255:0] expected;
    int fd = $fopen(file, "r");
    coords.delete();
    descs.delete();
    expects.delete();
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) begin
      if (blank(line)) continue;
      if ($sscanf(line, "%h %h %h", coord, desc, expected) != 3) fail($sformatf("%s: bad line '%s'", file, line));
      coords.push_back(coord);
      descs.push_back(desc);
      expects.push_back(expected);
    end
    $fclose(fd);
    return coords.size();
  endfunction

  // reads tests/cases/<name>, adding to the memory image when merging
  function automatic bit read_case(string name, bit merge);
    string dir = {case_root, "/", name};
    string line;
    string key;
    int fd;
    int lines = 0;
    int value;
    logic [35:0]  beat;
    logic [127:0] data;

    if (read_regs({dir, "/regs.txt"}, reg_offset, reg_value) < 0) begin
      fail($sformatf("case %s has no regs.txt", dir));
      return 0;
    end

    fd = $fopen({dir, "/mem.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s has no mem.txt", dir));
      return 0;
    end
    if (!merge) u_mem.clear();
    while ($fgets(line, fd) > 0) begin
      if (blank(line)) continue;
      if ($sscanf(line, "%h %h", beat, data) != 2) fail($sformatf("%s/mem.txt: bad line '%s'", dir, line));
      if (!u_mem.store(beat, data, merge))
        fail($sformatf("%s/mem.txt: beat %h differs from the image already loaded", dir, beat));
      lines++;
    end
    $fclose(fd);

    if (read_quads({dir, "/quads.txt"}, quad_coord, quad_desc, quad_expect) <= 0) begin
      fail($sformatf("case %s has no quads", dir));
      return 0;
    end

    warmup = 0;
    fd = $fopen({dir, "/info.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (blank(line)) continue;
        if ($sscanf(line, "%s %d", key, value) == 2 && key == "warmup") warmup = value;
      end
      $fclose(fd);
    end

    // line requests of a case whose lines all fit the cache, when run in order after a LOAD
    line_expect = -1;
    fd = $fopen({dir, "/lines.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (blank(line)) continue;
        if ($sscanf(line, "%s %d", key, value) == 2 && key == "line_requests") line_expect = value;
        else fail($sformatf("%s/lines.txt: bad line '%s'", dir, line));
      end
      $fclose(fd);
    end

    case_name = name;
    $display("case %s: %0d quads, %0d warm-up, %0d memory beats, %0d register writes",
             name, quad_coord.size(), warmup, lines, reg_offset.size());
    return 1;
  endfunction

  // shader side
  bit     send_on = 0;
  int     send_end = 0;
  int     next_quad = 0;
  int     gap = 0;
  int     gap_pct = 0;
  int     gap_max = 4;
  int     rsp_pct = 100;
  int     rsp_burst = 1;
  int     rsp_low = 0;
  bit     rsp_lazy = 0;
  int     pending [$];
  longint accepted_at [$];
  int     latencies [$];
  int     results = 0;
  int     results_total = 0;
  int     accepted_total = 0;
  int     mismatches = 0;
  int     progress = 0;
  bit     requests_closed = 1;
  bit     rsp_stalled = 0;
  logic [255:0] rsp_stalled_data = '0;
  bit     rst_low_before = 1;
  int     core_reset_edges = 0;
  longint cycle = 0;

  // measured window
  int      measure_first = -1;
  int      measure_last = -1;
  longint  measure_start_cycle = 0;
  longint  measure_end_cycle = 0;
  realtime measure_start_time = 0;
  realtime measure_end_time = 0;

  // after LOAD or INVALIDATE the first result must follow a fresh descriptor and line fetch
  bit refetch_check = 0;
  int refetch_desc = 0;
  int refetch_line = 0;

  // a command written while quads stream: quads from switch_index on expect quad_expect_next,
  // and none may be accepted while an older one is still due
  int           switch_index = 32'h7FFF_FFFF;
  logic [255:0] quad_expect_next [$];
  bit           command_open = 0;

  always @(posedge clk) begin
    bit take;
    int index;
    bit quiet;
    logic [255:0] expected;
    cycle++;
    quiet = pending.size() == 0;

    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (rst_n ? rst_low_before : core_reset_edges > RESET_GRACE) begin
      if (armed && (shd_req_ready || shd_rsp_valid || mem_req_valid || mem_fill_credit))
        fail($sformatf("ready %b, result valid %b, memory valid %b or credit %b during core reset",
                       shd_req_ready, shd_rsp_valid, mem_req_valid, mem_fill_credit));
    end
    if (armed && scan_out !== 1'b0) fail("scan_out not low in functional mode");

    // memory is read only on behalf of an accepted quad whose result is still due
    if (armed && rst_n && !rst_low_before && quiet && mem_req_valid)
      fail($sformatf("memory request %h (tag %0d) with no quad outstanding", mem_req_addr, mem_req_tag));
    rst_low_before = !rst_n;

    if (!rst_n) begin
      // results of accepted quads are lost with the core
      pending.delete();
      accepted_at.delete();
      results = 0;
      requests_closed = 1;
      rsp_stalled = 0;
      rsp_low = 0;
      shd_rsp_ready <= 1'($urandom_range(1));
    end else begin
      // results
      if (rsp_stalled && (!shd_rsp_valid || shd_rsp_data != rsp_stalled_data))
        fail("result dropped or changed while not taken");
      if (shd_rsp_valid && shd_rsp_ready) begin
        progress++;
        if (pending.size() == 0) begin
          fail($sformatf("result %h with no quad waiting for it", shd_rsp_data));
        end else begin
          index = pending.pop_front();
          latencies.push_back(int'(cycle - accepted_at.pop_front()));
          results++;
          results_total++;
          expected = index >= switch_index ? quad_expect_next[index] : quad_expect[index];
          if (shd_rsp_data !== expected) begin
            mismatches++;
            if (mismatches <= 10)
              fail($sformatf("case %s quad %0d: expected %h got %h", case_name, index, expected, shd_rsp_data));
            else
              errors++;
          end
          if (index == measure_first) begin
            measure_start_cycle = cycle;
            measure_start_time = $realtime;
          end
          if (index == measure_last) begin
            measure_end_cycle = cycle;
            measure_end_time = $realtime;
          end
          if (refetch_check) begin
            refetch_check = 0;
            if (u_mem.desc_requests == refetch_desc || u_mem.line_requests == refetch_line)
              fail($sformatf("case %s quad %0d returned after a command without a new descriptor and line fetch",
                             case_name, index));
          end
          // the last quad from before the command has returned, so the command may now finish
          if (command_open && (pending.size() == 0 || pending[0] >= switch_index)) begin
            command_open = 0;
            note_command();
          end
        end
      end
      rsp_stalled = shd_rsp_valid && !shd_rsp_ready;
      rsp_stalled_data = shd_rsp_data;

      if (rsp_lazy) begin
        // ready only for a result already shown, as a shader may do
        shd_rsp_ready <= shd_rsp_valid && !shd_rsp_ready && 1'($urandom_range(1));
      end else if (rsp_low > 0) begin
        rsp_low--;
        shd_rsp_ready <= 0;
      end else if ($urandom_range(99) >= rsp_pct) begin
        rsp_low = $urandom_range(rsp_burst - 1);
        shd_rsp_ready <= 0;
      end else begin
        shd_rsp_ready <= 1;
      end
    end

    // requests
    if (armed) begin
      take = shd_req_valid && shd_req_ready && rst_n;
      if (take) begin
        progress++;
        if (requests_closed) fail($sformatf("case %s quad %0d accepted before LOAD finished", case_name, next_quad));
        if (command_open)
          fail($sformatf("case %s quad %0d accepted while quad %0d from before the command is due",
                         case_name, next_quad, pending[0]));
        pending.push_back(next_quad);
        accepted_at.push_back(cycle);
        next_quad++;
        accepted_total++;
      end
      if (!shd_req_valid || take) begin
        if (send_on && next_quad < send_end && gap == 0 && $urandom_range(99) >= gap_pct) begin
          shd_req_valid <= 1;
          shd_req_coord <= quad_coord[next_quad];
          shd_req_desc <= quad_desc[next_quad];
        end else begin
          // payload is junk while valid is low
          if (gap > 0) gap--;
          else if (send_on && next_quad < send_end) gap = $urandom_range(gap_max - 1);
          shd_req_valid <= 0;
          shd_req_coord <= {8{$urandom()}};
          shd_req_desc <= $urandom();
        end
      end
    end

    // scan input wanders, which functional mode must ignore
    scan_in <= 1'($urandom_range(1));
  end

  // watchdog
  bit watchdog_hold = 0;
  int progress_seen = 0;
  int stuck = 0;

  always @(posedge clk) begin
    int sum;
    sum = progress + u_mem.progress + u_ahb.progress;
    if (sum != progress_seen || watchdog_hold || !armed) stuck = 0;
    else stuck++;
    progress_seen = sum;
    if (stuck == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles (case %s, quad %0d of %0d, %0d results due, %0d memory requests open, %0d credits)",
                     WATCHDOG_CYCLES, case_name, next_quad, send_end, pending.size(), u_mem.outstanding(), u_mem.credits));
      finish_run();
    end
  end

  task automatic finish_run();
    int total = errors + u_mem.errors + u_ahb.errors;
    string reason = first_error;
    if (u_mem.errors > 0 && (errors == 0)) reason = "memory side check failed (see ERROR lines)";
    if (u_ahb.errors > 0 && (errors == 0 && u_mem.errors == 0)) reason = "AHB check failed (see ERROR lines)";
    if (u_mem.unmapped > 0) $display("note: %0d fill beats read memory that no case file defines (sent as zero)", u_mem.unmapped);
    $display("%0d quads accepted, %0d results, %0d mismatches, %0d line requests since the last core reset",
             accepted_total, results_total, mismatches, u_mem.line_requests);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors, first: %s", test, total, reason);
      $error("test %s failed", test);
    end
    $finish(0);
  endtask

  // register access
  function automatic bit fabric_register(logic [7:0] offset);
    return offset inside {REG_ID, REG_TEX_BASE_LO, REG_TEX_BASE_HI, REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_STATUS};
  endfunction

  function automatic logic [31:0] address_of(logic [7:0] offset);
    logic [23:0] high = random_high_address ? 24'($urandom()) : 24'h0;
    return {high, offset};
  endfunction

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] data, output bit err, output int waits);
    u_ahb.read(address_of(offset), data, err, waits);
    if (u_ahb.aborted) fail($sformatf("read of %h aborted by a fabric reset", offset));
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data, output bit err, output int waits);
    u_ahb.write(address_of(offset), data, err, waits);
    if (u_ahb.aborted) fail($sformatf("write of %h aborted by a fabric reset", offset));
  endtask

  // reads a register that must answer OKAY and returns its value
  task automatic reg_get(input logic [7:0] offset, output logic [31:0] data);
    bit err;
    int waits;
    reg_read(offset, data, err, waits);
    if (err) fail($sformatf("read of register %h got ERROR", offset));
    if (!err && fabric_register(offset) && waits != 0)
      fail($sformatf("read of fabric register %h took %0d wait states", offset, waits));
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_get(offset, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", offset, data, expected, mask));
  endtask

  task automatic reg_put(input logic [7:0] offset, input logic [31:0] data);
    bit err;
    int waits;
    reg_write(offset, data, err, waits);
    if (err) fail($sformatf("write of %h to register %h got ERROR", data, offset));
    if (!err && fabric_register(offset) && waits != 0)
      fail($sformatf("write of fabric register %h took %0d wait states", offset, waits));
  endtask

  task automatic expect_error_read(input logic [7:0] offset, input logic [2:0] size = 3'd2, input bit at_once = 1);
    xfer_check(0, address_of(offset), '0, size, 1, at_once);
  endtask

  task automatic xfer_check(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input bit expect_err, input bit at_once);
    u_ahb.seq.push_back(u_ahb.make(write, addr, wdata, size));
    u_ahb.run();
    if (u_ahb.aborted) fail($sformatf("access to %h aborted by a fabric reset", addr));
    else if (u_ahb.error[0] != expect_err)
      fail($sformatf("%s of %h, size %0d: response %s, expected %s", write ? "write" : "read", addr, size,
                     u_ahb.error[0] ? "ERROR" : "OKAY", expect_err ? "ERROR" : "OKAY"));
    else if (expect_err && at_once && u_ahb.waits[0] != 1)
      fail($sformatf("ERROR response to %h after %0d wait states", addr, u_ahb.waits[0] - 1));
  endtask

  // fabric copies of the bases, as the registers should read
  logic [31:0] shadow [4];

  function automatic logic [31:0] shadow_mask(int i);
    case (i)
      0: return 32'hFFFF_FFC0;
      2: return 32'hFFFF_FFE0;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [39:0] tex_base_of();
    return {shadow[1][7:0], shadow[0]};
  endfunction

  function automatic logic [39:0] desc_base_of();
    return {shadow[3][7:0], shadow[2]};
  endfunction

  task automatic base_write(input int i, input logic [31:0] data);
    reg_put(8'(REG_TEX_BASE_LO + 4 * i), data);
    shadow[i] = data & shadow_mask(i);
  endtask

  task automatic check_bases();
    for (int i = 0; i < 4; i++) reg_expect(8'(REG_TEX_BASE_LO + 4 * i), shadow[i]);
  endtask

  task automatic clear_shadows();
    for (int i = 0; i < 4; i++) shadow[i] = '0;
  endtask

  task automatic write_case_registers();
    for (int i = 0; i < reg_offset.size(); i++) begin
      if (reg_offset[i] >= REG_TEX_BASE_LO && reg_offset[i] <= REG_DESC_BASE_HI && reg_offset[i][1:0] == 0)
        base_write((reg_offset[i] - REG_TEX_BASE_LO) / 4, reg_value[i]);
      else
        reg_put(reg_offset[i], reg_value[i]);
    end
    check_bases();
  endtask

  // polls STATUS until the core is out of reset and idle
  task automatic wait_idle(input bit need_loaded);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_get(REG_STATUS, status);
      polls++;
    end while ((status[BUSY] || status[CORE_RESET] || (need_loaded && !status[LOADED])) && polls < POLL_LIMIT);
    if (polls == POLL_LIMIT) fail($sformatf("STATUS stays %h", status));
  endtask

  task automatic note_command();
    refetch_check = 1;
    refetch_desc = u_mem.desc_requests;
    refetch_line = u_mem.line_requests;
  endtask

  task automatic command(input logic [31:0] bits);
    if (bits[0]) begin
      u_mem.tex_base[0] = u_mem.tex_base[1];
      u_mem.desc_base[0] = u_mem.desc_base[1];
      u_mem.tex_base[1] = tex_base_of();
      u_mem.desc_base[1] = desc_base_of();
    end
    requests_closed = 0;
    note_command();
    reg_put(REG_COMMAND, bits);
    wait_idle(1);
  endtask

  task automatic configure();
    write_case_registers();
    command(CMD_LOAD);
  endtask

  // writes a command while quads stream, with results due that it must wait for
  task automatic command_in_traffic(input logic [31:0] bits, input int at);
    int saved = rsp_pct;
    next_quad = 0;
    send_end = quad_coord.size();
    send_on = 1;
    while (next_quad < at) @(posedge clk);
    rsp_pct = 0;
    while (pending.size() < 3) @(posedge clk);
    if (bits[0]) begin
      u_mem.tex_base[0] = u_mem.tex_base[1];
      u_mem.desc_base[0] = u_mem.desc_base[1];
      u_mem.tex_base[1] = tex_base_of();
      u_mem.desc_base[1] = desc_base_of();
    end
    reg_put(REG_COMMAND, bits);
    switch_index = next_quad;
    command_open = 1;
    $display("case %s: command %0d written with quad %0d next and %0d results due", case_name, bits, next_quad,
             pending.size());
    if (pending.size() == 0 || pending[0] >= switch_index) fail("no result due when the command was taken");
    repeat (20) @(posedge clk);
    rsp_pct = saved;
    wait_idle(1);
    drain();
    if (command_open) fail("command finished before the results due to it");
    switch_index = 32'h7FFF_FFFF;
  endtask

  // sends quads first to last - 1 and waits for their results
  task automatic stream(input int first, input int last);
    next_quad = first;
    send_end = last;
    send_on = 1;
    drain();
  endtask

  task automatic drain();
    int waited = 0;
    while (next_quad < send_end || pending.size() > 0 || shd_req_valid) @(posedge clk);
    send_on = 0;
    while ((u_mem.outstanding() > 0 || u_mem.credits != FILL_ENTRIES) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 500)
      fail($sformatf("memory side not idle after the last result: %0d requests open, %0d credits",
                     u_mem.outstanding(), u_mem.credits));
  endtask

  task automatic check_lines(input int first);
    if (line_expect >= 0 && u_mem.line_requests - first != line_expect)
      fail($sformatf("case %s sent %0d line requests, expected %0d", case_name, u_mem.line_requests - first,
                     line_expect));
  endtask

  task automatic check_counters();
    reg_expect(REG_QUADS, results);
    reg_expect(REG_LINE_MISSES, u_mem.line_requests);
    reg_expect(REG_FILL_DROPPED, u_mem.dropped_sent);
  endtask

  task automatic run_case(input string name);
    int first;
    if (!read_case(name, 0)) return;
    configure();
    first = u_mem.line_requests;
    if (warmup > 0) stream(0, warmup);
    stream(warmup, quad_coord.size());
    check_lines(first);
    check_counters();
  endtask

  // resets
  function automatic realtime core_reset_length();
    return (64.0 * clk_period > 8.0 * hclk_period ? 64.0 * clk_period : 8.0 * hclk_period) + 0.013;
  endfunction

  function automatic realtime fabric_reset_length();
    return (16.0 * clk_period > 8.0 * hclk_period ? 16.0 * clk_period : 8.0 * hclk_period) + 0.011;
  endfunction

  function automatic realtime fraction(real period);
    return period * real'($urandom_range(999)) / 1000.0;
  endfunction

  task automatic power_on_reset(input bit minimum);
    realtime length = minimum ? core_reset_length() : 80.0 * clk_period + 10.0 * hclk_period;
    // The design's own assertions are held off until the reset has reached
    // every flop, because a random start state means nothing before that.
    $assertoff;
    rst_n = 0;
    hresetn = 0;
    #(length);
    // judged from here, once the reset has acted on every flop
    armed = 1;
    $asserton;
    #(fraction(hclk_period));
    hresetn = 1;
    #(fraction(clk_period));
    rst_n = 1;
    clear_shadows();
    repeat (2) @(posedge hclk);
  endtask

  // cases of each run, unless +cases=a,b names others
  function automatic void cases_of(string name, ref string list [$]);
    list.delete();
    if (case_list != "") begin
      int start = 0;
      for (int i = 0; i <= case_list.len(); i++)
        if (i == case_list.len() || case_list[i] == ",") begin
          list.push_back(case_list.substr(start, i - 1));
          start = i + 1;
        end
      return;
    end
    case (name)
      "workload":     list = '{"workload_bilinear", "workload_trilinear", "workload_aniso", "workload_five"};
      "misses":       list = '{"misses", "r2_thrash", "r2_three_lines", "queue_full"};
      "backpressure": list = '{"misses"};
      "descriptors":  list = '{"descriptors"};
      "nonaffine":    list = '{"nonaffine"};
      "alias":        list = '{"alias"};
      "edges":        list = '{"edges", "weight_sum"};
      "formats":      list = '{"formats"};
      default:        list = '{"misses"};
    endcase
  endfunction

  // streams a workload case after its warm-up and prints its measured cycles
  task automatic measure(input string name, input string figure, input int count, output bit done);
    int n;
    int first;
    done = 0;
    if (!read_case(name, 0)) return;
    n = quad_coord.size();
    if (n - warmup != count) fail($sformatf("case %s measures %0d quads, not %0d", name, n - warmup, count));
    configure();
    first = u_mem.line_requests;
    if (warmup > 0) stream(0, warmup);
    measure_first = warmup;
    measure_last = n - 1;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    stream(warmup, n);
    if (measure_end_cycle == 0) begin
      fail($sformatf("case %s: no measured result", name));
    end else begin
      $display("FIGURE %s %0d", figure, measure_end_cycle - measure_start_cycle + 1);
      done = 1;
    end
    measure_first = -1;
    measure_last = -1;
    check_lines(first);
    check_counters();
  endtask

  // throughput and the windows for power
  task automatic test_workload();
    string names [$];
    string figures [4] = '{"bilinear_cycles", "trilinear_cycles", "aniso_cycles", "five_texture_cycles"};
    int    counts [4] = '{1024, 512, 128, 1024};
    bit    done;
    realtime load_start = 0;
    realtime load_end = 0;
    realtime idle_start;
    realtime idle_end;
    cases_of("workload", names);
    $display("FIGURE texels_per_bank %0d", TEXELS_PER_BANK);
    for (int i = 0; i < 3 && i < names.size(); i++) begin
      measure(names[i], figures[i], counts[i], done);
      if (i == 0 && done) begin
        load_start = measure_start_time;
        load_end = measure_end_time;
      end
    end

    // idle with clocks running
    watchdog_hold = 1;
    @(posedge clk);
    idle_start = $realtime;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_end = $realtime;
    watchdog_hold = 0;
    $display("FIGURE load_start_ns %0d", $rtoi(load_start) + 1);
    $display("FIGURE load_end_ns %0d", $rtoi(load_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));

    // later cases run after the idle window, which keeps the power windows where they were
    for (int i = 3; i < 4 && i < names.size(); i++) measure(names[i], figures[i], counts[i], done);
  endtask

  task automatic test_cases();
    string names [$];
    cases_of(test, names);
    foreach (names[i]) run_case(names[i]);

    // a shader that raises ready only for a result it already sees
    if (test == "backpressure") begin
      rsp_lazy = 1;
      run_case(names[0]);
      rsp_lazy = 0;
    end
  endtask

  // regs.txt and quads.txt give the first window, regs2.txt and quads2.txt the second
  task automatic test_alias();
    string names [$];
    string dir;
    logic [255:0] first_coord [$];
    logic [31:0]  first_desc [$];
    logic [255:0] first_expect [$];
    logic [7:0]   first_offset [$];
    logic [31:0]  first_value [$];
    logic [255:0] second_coord [$];
    logic [31:0]  second_desc [$];
    logic [255:0] second_expect [$];
    logic [7:0]   second_offset [$];
    logic [31:0]  second_value [$];
    cases_of("alias", names);
    dir = {case_root, "/", names[0]};
    if (!read_case(names[0], 0)) return;
    if (read_regs({dir, "/regs2.txt"}, second_offset, second_value) < 0 ||
        read_quads({dir, "/quads2.txt"}, second_coord, second_desc, second_expect) <= 0) begin
      fail($sformatf("case %s has no regs2.txt or quads2.txt", dir));
      return;
    end
    first_coord = quad_coord;
    first_desc = quad_desc;
    first_expect = quad_expect;
    first_offset = reg_offset;
    first_value = reg_value;
    configure();
    stream(0, quad_coord.size());

    // base writes alone change nothing
    reg_offset = second_offset;
    reg_value = second_value;
    write_case_registers();
    case_name = {names[0], " after base writes"};
    stream(0, quad_coord.size());
    check_counters();

    // invalidate refetches but keeps the core bases
    case_name = {names[0], " after INVALIDATE"};
    command(CMD_INVALIDATE);
    stream(0, quad_coord.size());
    check_counters();

    // load switches to the second window
    quad_coord = second_coord;
    quad_desc = second_desc;
    quad_expect = second_expect;
    case_name = {names[0], " second window"};
    command(CMD_LOAD);
    stream(0, quad_coord.size());
    check_counters();

    // and back, from base writes and LOAD
    reg_offset = first_offset;
    reg_value = first_value;
    write_case_registers();
    quad_coord = first_coord;
    quad_desc = first_desc;
    quad_expect = first_expect;
    case_name = {names[0], " first window again"};
    command(CMD_LOAD);
    stream(0, quad_coord.size());
    check_counters();

    // LOAD in traffic: quads accepted before it read the first window, the rest the second
    reg_offset = second_offset;
    reg_value = second_value;
    write_case_registers();
    quad_expect_next = second_expect;
    case_name = {names[0], " LOAD in traffic"};
    command_in_traffic(CMD_LOAD, quad_coord.size() / 3);
    check_counters();

    // INVALIDATE in traffic on the second window
    quad_coord = second_coord;
    quad_desc = second_desc;
    quad_expect = second_expect;
    case_name = {names[0], " INVALIDATE in traffic"};
    command_in_traffic(CMD_INVALIDATE, quad_coord.size() / 2);
    check_counters();
  endtask

  // idle and wake-up, on the alias case
  localparam int QUIET_CYCLES = 600;
  localparam int FILL_DELAY = 400;

  // copies of the case's quads first to last - 1, in turn
  task automatic repeat_quads(input int first, input int last, input int count);
    logic [255:0] coord [$];
    logic [31:0]  desc [$];
    logic [255:0] expected [$];
    for (int i = 0; i < count; i++) begin
      coord.push_back(quad_coord[first + i % (last - first)]);
      desc.push_back(quad_desc[first + i % (last - first)]);
      expected.push_back(quad_expect[first + i % (last - first)]);
    end
    quad_coord = coord;
    quad_desc = desc;
    quad_expect = expected;
  endtask

  task automatic test_idle();
    string names [$];
    string dir;
    logic [255:0] case_coord [$];
    logic [31:0]  case_desc [$];
    logic [255:0] first_expect [$];
    logic [255:0] second_coord [$];
    logic [31:0]  second_desc [$];
    logic [255:0] second_expect [$];
    logic [7:0]   second_offset [$];
    logic [31:0]  second_value [$];
    logic [39:0]  first_base;
    logic [39:0]  second_base;
    int n;
    int warm;
    int lines_before;
    int waited;
    int latency_min;
    int latency_max;

    cases_of("alias", names);
    dir = {case_root, "/", names[0]};
    if (!read_case(names[0], 0)) return;
    if (read_regs({dir, "/regs2.txt"}, second_offset, second_value) < 0 ||
        read_quads({dir, "/quads2.txt"}, second_coord, second_desc, second_expect) <= 0) begin
      fail($sformatf("case %s has no regs2.txt or quads2.txt", dir));
      return;
    end
    for (int i = 0; i < quad_coord.size(); i++)
      if (i >= second_coord.size() || second_coord[i] != quad_coord[i] || second_desc[i] != quad_desc[i])
        fail($sformatf("case %s: request %0d differs between the two windows", dir, i));
    n = quad_coord.size();
    case_coord = quad_coord;
    case_desc = quad_desc;
    first_expect = quad_expect;
    gap_pct = 0;
    rsp_pct = 100;
    configure();
    first_base = tex_base_of();

    // quads 0 to 3 use textures 0 and 1, whose lines share the two ways of one set
    case_name = "idle, warm stream";
    stream(0, 4);
    repeat_quads(0, 4, 16);
    latencies.delete();
    stream(0, 16);
    warm = latencies[15];
    for (int i = 8; i < 16; i++)
      if (latencies[i] != warm)
        fail($sformatf("warm stream: quad %0d took %0d cycles, quad 15 %0d", i, latencies[i], warm));

    // the same quads after a long idle, alone and then back to back
    case_name = "idle, after idle";
    repeat (QUIET_CYCLES) @(posedge clk);
    latencies.delete();
    stream(2, 3);
    repeat (QUIET_CYCLES) @(posedge clk);
    stream(0, 4);
    foreach (latencies[i])
      if (latencies[i] != warm)
        fail($sformatf("after %0d idle cycles a quad took %0d cycles from request to result, %0d when warm",
                       QUIET_CYCLES, latencies[i], warm));
    $display("case %s: %0d cycles from request to result, warm and after %0d idle cycles", names[0], warm,
             QUIET_CYCLES);
    quad_coord = case_coord;
    quad_desc = case_desc;
    quad_expect = first_expect;

    // a line fill arrives long after the rest of the unit went quiet (texture 2)
    case_name = "idle, late line fill";
    u_mem.line_delay = FILL_DELAY;
    latencies.delete();
    stream(5, 6);
    if (latencies.size() != 1 || latencies[0] < FILL_DELAY) fail("late line fill: result came before the fill");

    // and a descriptor fill before it (texture 3)
    case_name = "idle, late descriptor fill";
    u_mem.line_delay = 0;
    latency_min = u_mem.latency_min;
    latency_max = u_mem.latency_max;
    u_mem.latency_min = FILL_DELAY;
    u_mem.latency_max = FILL_DELAY;
    latencies.delete();
    stream(9, 10);
    if (latencies.size() != 1 || latencies[0] < 2 * FILL_DELAY) fail("late descriptor fill: result came before the fills");
    u_mem.latency_min = latency_min;
    u_mem.latency_max = latency_max;

    // core reset while every bank waits for its line (texture 4), then the line again
    case_name = "idle, core reset with fills outstanding";
    u_mem.line_delay = FILL_DELAY;
    lines_before = u_mem.line_requests;
    next_quad = 13;
    send_end = 14;
    send_on = 1;
    waited = 0;
    while (u_mem.line_requests == lines_before && waited < FILL_DELAY) begin
      @(posedge clk);
      waited++;
    end
    if (waited == FILL_DELAY) fail("no line request for texture 4");
    repeat (40) @(posedge clk);
    if (pending.size() != 1 || u_mem.fill_in_flight()) fail("texture 4: no quad due or beats already sent");
    #(fraction(clk_period));
    $display("core reset at %0t with %0d memory requests open", $realtime, u_mem.outstanding());
    rst_n = 0;
    watchdog_hold = 1;
    #(core_reset_length());
    #(fraction(hclk_period));
    rst_n = 1;
    send_on = 0;
    u_mem.line_delay = 0;
    wait_idle(0);
    waited = 0;
    while (u_mem.credits != FILL_ENTRIES && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 200) fail($sformatf("%0d credits after a core reset, not %0d", u_mem.credits, FILL_ENTRIES));
    watchdog_hold = 0;
    command(CMD_LOAD);
    stream(13, 14);
    stream(0, 4);
    check_counters();

    // LOAD while idle moves to the second window, whose lines have other contents
    case_name = "idle, LOAD to the second window";
    repeat (QUIET_CYCLES) @(posedge clk);
    reg_offset = second_offset;
    reg_value = second_value;
    write_case_registers();
    second_base = tex_base_of();
    repeat (QUIET_CYCLES) @(posedge clk);
    command(CMD_LOAD);
    repeat (QUIET_CYCLES) @(posedge clk);
    quad_expect = second_expect;
    stream(0, n);
    check_counters();

    // INVALIDATE while idle after the second window is rewritten with the first one's texels
    case_name = "idle, INVALIDATE after a rewrite";
    repeat (QUIET_CYCLES) @(posedge clk);
    u_mem.copy_window(first_base, second_base);
    command(CMD_INVALIDATE);
    repeat (QUIET_CYCLES) @(posedge clk);
    quad_expect = first_expect;
    stream(0, n);
    check_counters();
  endtask

  // core reset in mid-traffic with fills in flight
  task automatic core_reset_in_traffic();
    while (!(u_mem.fill_in_flight() && pending.size() > 0) && next_quad < send_end) @(posedge clk);
    if (next_quad >= send_end) begin
      fail("traffic ended before a fill was in flight");
      return;
    end
    core_reset_now();
  endtask

  task automatic core_reset_now();
    logic [31:0] data;
    bit err;
    int waits;
    int waited = 0;
    #(fraction(clk_period));
    $display("core reset at %0t with quad %0d next, %0d results due, %0d memory requests open",
             $realtime, next_quad, pending.size(), u_mem.outstanding());
    rst_n = 0;
    watchdog_hold = 1;
    fork
      #(core_reset_length());
      begin
        repeat (4) @(posedge hclk);
        expect_error_read(REG_QUADS);
        xfer_check(1, address_of(REG_COMMAND), CMD_LOAD, 3'd2, 1, 1);
        expect_error_read(REG_FILL_DROPPED);
        reg_expect(REG_STATUS, 32'h2, 32'h6);
        check_bases();
      end
    join
    #(fraction(hclk_period));
    rst_n = 1;

    // an access in the first cycle after the reset
    reg_read(REG_QUADS, data, err, waits);
    if (!err && data != 0) fail($sformatf("QUADS reads %0d right after a core reset", data));
    wait_idle(0);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_QUADS, 0);
    reg_expect(REG_LINE_MISSES, 0);
    reg_expect(REG_FILL_DROPPED, 0);
    check_bases();
    while (u_mem.credits != FILL_ENTRIES && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 200) fail($sformatf("%0d credits after a core reset, not %0d", u_mem.credits, FILL_ENTRIES));
    watchdog_hold = 0;
    command(CMD_LOAD);
  endtask

  task automatic test_reset_core();
    string names [$];
    cases_of(test, names);
    if (!read_case(names[0], 0)) return;
    configure();
    next_quad = 0;
    send_end = quad_coord.size() < RESET_QUADS ? quad_coord.size() : RESET_QUADS;
    send_on = 1;
    repeat (20 + $urandom_range(40)) @(posedge clk);
    core_reset_in_traffic();
    repeat ($urandom_range(100)) @(posedge clk);
    core_reset_in_traffic();
    drain();
    check_counters();
    core_reset_mid_quad(1);
    core_reset_mid_quad(3);
    core_reset_mid_quad(5);
  endtask

  // A 4:1 anisotropic quad is 8 parts on 8 cycles, so in a steady stream only
  // one cycle in 8 lies between two quads. Of the resets placed 1, 3 and 5
  // cycles after a result, at most one can land there and the others fall
  // between parts. The first quad after such a reset must not carry the old
  // partial total.
  task automatic core_reset_mid_quad(input int offset);
    int saved_gap = gap_pct;
    int saved_rsp = rsp_pct;
    int seen;
    if (!read_case("workload_aniso", 0)) return;
    gap_pct = 0;
    rsp_pct = 100;
    configure();
    stream(0, warmup);

    // steady stream on warm lines, results taken at once
    next_quad = warmup;
    send_end = quad_coord.size();
    send_on = 1;
    while (next_quad < warmup + 16) @(posedge clk);
    seen = results_total;
    while (results_total == seen) @(posedge clk);
    repeat (offset) @(posedge clk);
    core_reset_now();

    drain();
    check_counters();
    gap_pct = saved_gap;
    rsp_pct = saved_rsp;
  endtask

  task automatic fabric_reset_pulse();
    hresetn = 0;
    #(fabric_reset_length());
    #(fraction(hclk_period));
    hresetn = 1;
    clear_shadows();
  endtask

  // response and wait states of transfer i
  task automatic check_early_transfer(input int i, input logic [7:0] offset, input string what);
    int limit = fabric_register(offset) ? 1 : u_ahb.max_waits;
    if (u_ahb.error[i]) fail($sformatf("%s got ERROR, expected OKAY", what));
    else if (u_ahb.waits[i] > limit)
      fail($sformatf("%s took %0d wait states, expected at most %0d", what, u_ahb.waits[i], limit));
  endtask

  // A master that shares hresetn may start in the first hclk cycle after the
  // release, while the slave's synchronized reset is still low. Each trial
  // starts one transfer there or in one of the next two cycles.
  task automatic early_transfer_trial(input int kind, input int cycle, input int quad);
    string       when = $sformatf("in hclk cycle %0d after the fabric reset", cycle + 1);
    string       what;
    int          index = 2 * $urandom_range(1);
    logic [7:0]  offset = 8'(REG_TEX_BASE_LO + 4 * index);
    string       base = index == 0 ? "TEX_BASE_LO" : "DESC_BASE_LO";
    logic [7:0]  other;
    logic [31:0] value;
    int          descs;
    realtime     phase;

    // the quad's descriptor is cached
    stream(quad, quad + 1);
    descs = u_mem.desc_requests;
    stream(quad, quad + 1);
    if (u_mem.desc_requests != descs)
      fail($sformatf("quad %0d made a descriptor request when run twice in a row, expected a hit", quad));

    // the core's last answer differs from QUADS
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    reg_expect(REG_QUADS, results);
    other = u_mem.line_requests != results ? REG_LINE_MISSES : REG_FILL_DROPPED;
    if (other == REG_FILL_DROPPED && u_mem.dropped_sent == results)
      fail($sformatf("LINE_MISSES and FILL_DROPPED both equal QUADS (%0d), expected one to differ", results));
    reg_expect(other, other == REG_LINE_MISSES ? u_mem.line_requests : u_mem.dropped_sent);
    do value = $urandom() & shadow_mask(index); while (value == 0 || value == shadow[index]);
    case (kind)
      0: what = $sformatf("%s write of %h %s", base, value, when);
      1: what = {"INVALIDATE written ", when};
      default: what = {"QUADS read ", when};
    endcase

    // release at a random phase between two hclk edges
    hresetn = 0;
    #(fabric_reset_length());
    @(posedge hclk);
    phase = hclk_period * real'(10 + $urandom_range(980)) / 1000.0;
    #(phase);
    hresetn = 1;
    clear_shadows();
    $display("fabric reset released %0.3f ns after an hclk edge, then the %s", phase, what);
    repeat (cycle) @(posedge hclk);

    case (kind)
      0: begin
        u_ahb.seq.push_back(u_ahb.make(1, address_of(offset), value));
        u_ahb.seq.push_back(u_ahb.make(0, address_of(offset), '0));
        u_ahb.run();
        if (u_ahb.aborted) fail($sformatf("%s aborted by a fabric reset", what));
        check_early_transfer(0, offset, what);
        check_early_transfer(1, offset, {"read back after the ", what});
        if (u_ahb.rdata[1] != value) fail($sformatf("%s reads back %h", what, u_ahb.rdata[1]));
        shadow[index] = value;
        check_bases();
      end
      1: begin
        u_ahb.seq.push_back(u_ahb.make(1, address_of(REG_COMMAND), CMD_INVALIDATE));
        u_ahb.seq.push_back(u_ahb.make(0, address_of(REG_STATUS), '0));
        u_ahb.run();
        if (u_ahb.aborted) fail($sformatf("%s aborted by a fabric reset", what));
        check_early_transfer(0, REG_COMMAND, what);
        check_early_transfer(1, REG_STATUS, {"STATUS read behind the ", what});
        if (!u_ahb.rdata[1][BUSY])
          fail($sformatf("STATUS reads %h right after the %s, expected BUSY", u_ahb.rdata[1], what));
        wait_idle(1);
        descs = u_mem.desc_requests;
        stream(quad, quad + 1);
        if (u_mem.desc_requests == descs)
          fail($sformatf("quad %0d made no descriptor request after the %s, expected one because %s",
                         quad, what, "the descriptor cached before the reset is invalid"));
      end
      default: begin
        u_ahb.seq.push_back(u_ahb.make(0, address_of(REG_QUADS), '0));
        u_ahb.run();
        if (u_ahb.aborted) fail($sformatf("%s aborted by a fabric reset", what));
        check_early_transfer(0, REG_QUADS, what);
        if (u_ahb.rdata[0] != results)
          fail($sformatf("%s returned %0d, expected %0d (register %h read before the reset holds %0d)", what,
                         u_ahb.rdata[0], results, other,
                         other == REG_LINE_MISSES ? u_mem.line_requests : u_mem.dropped_sent));
      end
    endcase
  endtask

  task automatic early_transfers();
    int quad = $urandom_range(quad_coord.size() - 1);
    for (int cycle = 0; cycle < 3; cycle++)
      for (int kind = 0; kind < 3; kind++) early_transfer_trial(kind, cycle, quad);
    write_case_registers();
  endtask

  task automatic test_reset_fabric();
    string names [$];
    logic [31:0] data;
    bit err;
    int waits;
    int n;
    int saved_rsp;
    cases_of(test, names);
    if (!read_case(names[0], 0)) return;
    configure();
    n = quad_coord.size() < RESET_QUADS ? quad_coord.size() : RESET_QUADS;
    next_quad = 0;
    send_end = n;
    send_on = 1;

    // fabric reset in mid-traffic, with results going on from the core bases
    while (next_quad < n / 4) @(posedge clk);
    #(fraction(clk_period));
    $display("fabric reset at %0t with quad %0d next", $realtime, next_quad);
    fabric_reset_pulse();
    reg_read(REG_ID, data, err, waits);
    if (err) fail("ID read right after a fabric reset got ERROR");
    check_bases();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    reg_get(REG_QUADS, data);
    while (next_quad < n / 2) @(posedge clk);

    // fabric reset while a LOAD waits for held results
    send_end = next_quad + 1;
    while (next_quad < send_end) @(posedge clk);
    saved_rsp = rsp_pct;
    rsp_pct = 0;
    repeat (20) @(posedge clk);
    if (pending.size() == 0) fail("no result held back for the LOAD");
    write_case_registers();
    reg_put(REG_COMMAND, CMD_LOAD);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    repeat (2) @(posedge hclk);
    $display("fabric reset at %0t during LOAD with %0d results due", $realtime, pending.size());
    fabric_reset_pulse();
    repeat (4) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE);
    rsp_pct = saved_rsp;
    drain();
    repeat (50) @(posedge clk);
    check_bases();
    configure();
    stream(next_quad, n);
    check_counters();
    early_transfers();
  endtask

  // retries LOAD until it is taken, as across the end of a core reset
  task automatic load_until_taken();
    bit err;
    int waits;
    int tries = 0;
    do begin
      requests_closed = 0;
      u_ahb.write(REG_COMMAND, CMD_LOAD, err, waits);
      tries++;
    end while ((err || u_ahb.aborted) && tries < 200);
    if (err) fail("LOAD still refused long after a core reset");
    requests_closed = 0;
  endtask

  // sweep step at hclk cycle k of a command, for the core reset (mode 0), the fabric reset (1) or both (2)
  task automatic sweep_step(input int mode, input int k);
    logic [31:0] data;
    bit err;
    int waits;
    realtime core_length = core_reset_length();
    realtime fabric_length = fabric_reset_length();
    realtime late = fraction(hclk_period);
    watchdog_hold = 1;

    if (mode == 0) begin
      // deassertion at cycle k of a LOAD retried until taken
      rst_n = 0;
      #(core_length - (real'(k) + 1.0) * hclk_period);
      fork
        begin
          #((real'(k) + 1.0) * hclk_period + late);
          rst_n = 1;
        end
        load_until_taken();
      join
      wait_idle(1);
    end else begin
      // assertion at cycle k of an INVALIDATE
      fork
        u_ahb.write(REG_COMMAND, CMD_INVALIDATE, err, waits);
        begin
          repeat (k + 1) @(posedge hclk);
          #(late);
          hresetn = 0;
          if (mode == 2) begin
            rst_n = 0;
            fork
              begin
                #(core_length);
                rst_n = 1;
              end
            join_none
          end
          #(fabric_length);
          hresetn = 1;
          clear_shadows();
        end
      join

      // first cycle after the fabric reset
      reg_read(REG_STATUS, data, err, waits);
      write_case_registers();
      if (mode == 2) begin
        if (rst_n == 0) expect_error_read(REG_QUADS);
        load_until_taken();
        wait_idle(1);
      end else begin
        wait_idle(1);
        command(CMD_LOAD);
      end
    end
    reg_get(REG_QUADS, data);
    watchdog_hold = 0;
  endtask

  task automatic test_reset_both();
    string names [$];
    int n;
    int first = 0;
    cases_of(test, names);
    if (!read_case(names[0], 0)) return;
    n = quad_coord.size();
    configure();
    for (int mode = 0; mode < 3; mode++) begin
      for (int k = 0; k < 14; k++) begin
        sweep_step(mode, k);
        if (first + 4 > n) first = 0;
        stream(first, first + 4 > n ? n : first + 4);
        first += 4;
      end
    end
    check_counters();
  endtask

  // registers, ERROR cases and waits
  task automatic test_ahb();
    string names [$];
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0]  offset;
    logic [31:0] status;
    bit err;
    int waits;
    int taken;
    int n;
    int model_index [$];
    bit model_error [$];
    logic [31:0] model_read [$];
    bit model_check [$];
    logic [31:0] model_address [$];

    cases_of(test, names);
    if (!read_case(names[0], 0)) return;
    n = quad_coord.size();
    random_high_address = 1;

    // a quad waits at the port while the core is not loaded
    next_quad = 0;
    send_end = n;
    send_on = 1;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    check_bases();
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_COMMAND, 0);
    reg_expect(REG_QUADS, 0);
    reg_expect(REG_LINE_MISSES, 0);
    reg_expect(REG_FILL_DROPPED, 0);

    // base registers keep their implemented bits
    for (int i = 0; i < 4; i++) begin
      base_write(i, $urandom());
      base_write(i, 32'hFFFF_FFFF);
      check_bases();
      base_write(i, $urandom());
    end
    check_bases();

    // writes to read-only registers are ignored
    reg_put(REG_ID, 32'h0);
    reg_put(REG_STATUS, 32'h7);
    reg_put(REG_QUADS, 32'h1234);
    reg_put(REG_LINE_MISSES, 32'h1234);
    reg_put(REG_FILL_DROPPED, 32'h1234);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_QUADS, 0);
    reg_expect(REG_LINE_MISSES, 0);
    reg_expect(REG_FILL_DROPPED, 0);

    // sizes other than 32 bits and holes in the map
    foreach (shadow[i]) begin
      for (int size = 0; size < 4; size++) begin
        if (size == 2) continue;
        xfer_check(0, address_of(8'(REG_TEX_BASE_LO + 4 * i)), '0, 3'(size), 1, 1);
        xfer_check(1, address_of(8'(REG_TEX_BASE_LO + 4 * i)), $urandom(), 3'(size), 1, 1);
      end
    end
    xfer_check(0, address_of(REG_QUADS), '0, 3'd0, 1, 0);
    xfer_check(1, address_of(REG_COMMAND), CMD_INVALIDATE, 3'd1, 1, 0);
    xfer_check(0, address_of(REG_ID), '0, 3'd3, 1, 1);
    foreach (offset_list[i]) begin
      xfer_check(0, address_of(offset_list[i]), '0, 3'd2, 1, 0);
      xfer_check(1, address_of(offset_list[i]), $urandom(), 3'd2, 1, 0);
    end
    check_bases();

    // not selected, idle and busy transfers do nothing
    u_ahb.seq.push_back(u_ahb.make(1, address_of(REG_TEX_BASE_LO), ~shadow[0], 3'd2, NONSEQ, 0));
    u_ahb.seq.push_back(u_ahb.make(1, address_of(REG_TEX_BASE_HI), ~shadow[1], 3'd2, IDLE, 1));
    u_ahb.seq.push_back(u_ahb.make(1, address_of(REG_DESC_BASE_LO), ~shadow[2], 3'd2, BUSY_TRANSFER, 1));
    u_ahb.seq.push_back(u_ahb.make(1, address_of(REG_COMMAND), CMD_LOAD, 3'd2, IDLE, 1));
    u_ahb.run();
    for (int i = 0; i < 4; i++)
      if (u_ahb.error[i] || u_ahb.waits[i] != 0) fail($sformatf("transfer %0d of the idle sequence: error %b, %0d waits", i, u_ahb.error[i], u_ahb.waits[i]));
    check_bases();
    reg_expect(REG_STATUS, 32'h0, 32'h7);

    // a burst of reads
    u_ahb.seq.push_back(u_ahb.make(0, address_of(REG_TEX_BASE_LO), '0, 3'd2, NONSEQ));
    for (int i = 1; i < 4; i++) u_ahb.seq.push_back(u_ahb.make(0, address_of(8'(REG_TEX_BASE_LO + 4 * i)), '0, 3'd2, SEQ));
    u_ahb.run();
    for (int i = 0; i < 4; i++)
      if (u_ahb.error[i] || u_ahb.rdata[i] != shadow[i]) fail($sformatf("burst read %0d: %h, expected %h", i, u_ahb.rdata[i], shadow[i]));

    // random back-to-back transfers against a model of the registers
    for (int round = 0; round < 3; round++) begin
      model_index.delete();
      model_error.delete();
      model_read.delete();
      model_check.delete();
      model_address.delete();
      for (int i = 0; i < 24; i++) begin
        int kind = $urandom_range(9);
        logic [31:0] address;
        int reg_index = $urandom_range(9);
        logic [7:0] off = 8'(4 * reg_index);
        logic [31:0] value = $urandom();
        bit write = $urandom_range(1);
        if (kind == 0) off = offset_list[$urandom_range(offset_list.size() - 1)];
        if (off == REG_COMMAND) write = 0;
        address = address_of(off);
        model_address.push_back(address);
        if (kind == 1) begin
          u_ahb.seq.push_back(u_ahb.make(write, address, value, 3'($urandom_range(1)), NONSEQ));
          model_error.push_back(1);
          model_check.push_back(0);
          model_read.push_back('0);
        end else begin
          u_ahb.seq.push_back(u_ahb.make(write, address, value, 3'd2, NONSEQ));
          if (kind == 0) begin
            model_error.push_back(1);
            model_check.push_back(0);
            model_read.push_back('0);
          end else begin
            model_error.push_back(0);
            model_check.push_back(!write);
            case (off)
              REG_ID: model_read.push_back(ID_VALUE);
              REG_STATUS, REG_COMMAND, REG_QUADS, REG_LINE_MISSES, REG_FILL_DROPPED: model_read.push_back('0);
              default: begin
                int b = (off - REG_TEX_BASE_LO) / 4;
                if (write) shadow[b] = value & shadow_mask(b);
                model_read.push_back(shadow[b]);
              end
            endcase
          end
        end
      end
      u_ahb.run();
      for (int i = 0; i < model_error.size(); i++) begin
        if (u_ahb.error[i] != model_error[i])
          fail($sformatf("sequence %0d transfer %0d to %h: %s, expected %s", round, i, model_address[i],
                         u_ahb.error[i] ? "ERROR" : "OKAY", model_error[i] ? "ERROR" : "OKAY"));
        else if (model_check[i] && u_ahb.rdata[i] != model_read[i])
          fail($sformatf("sequence %0d transfer %0d reads %h, expected %h", round, i, u_ahb.rdata[i], model_read[i]));
      end
      check_bases();
    end

    // the waiting quad is taken only after LOAD
    if (accepted_total != 0) fail("quad accepted before the first LOAD");
    random_high_address = 0;
    configure();
    random_high_address = 1;
    stream(next_quad, n / 2);

    // writes during a LOAD that waits for held results
    rsp_pct = 0;
    send_end = n;
    send_on = 1;
    while (pending.size() < 3) @(posedge clk);
    send_on = 0;
    send_end = next_quad + (shd_req_valid ? 1 : 0);
    reg_put(REG_COMMAND, CMD_LOAD);
    taken = accepted_total;
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    xfer_check(1, address_of(REG_TEX_BASE_LO), ~shadow[0], 3'd2, 1, 0);
    xfer_check(1, address_of(REG_DESC_BASE_HI), ~shadow[3], 3'd2, 1, 0);
    xfer_check(1, address_of(REG_COMMAND), CMD_INVALIDATE, 3'd2, 1, 0);
    check_bases();
    reg_get(REG_QUADS, data);
    repeat (30) @(posedge clk);
    if (accepted_total != taken) fail("quad accepted while a LOAD was waiting");
    rsp_pct = 100;
    drain();
    wait_idle(1);
    stream(next_quad, n);

    // fill beats that match no request are dropped and their credits come back
    u_mem.inject_tags = '{5, 6, 7, 0, 4};
    while (u_mem.inject_tags.size() > 0) @(posedge clk);
    drain();
    check_counters();
    if (u_mem.dropped_sent != 5) fail($sformatf("%0d dropped beats sent, expected 5", u_mem.dropped_sent));
    random_high_address = 0;
  endtask

  task automatic setup();
    real value;
    int number;
    string text;
    if ($value$plusargs("test=%s", text)) test = text;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    if ($value$plusargs("case_root=%s", text)) case_root = text;
    if ($value$plusargs("cases=%s", text)) case_list = text;

    // knobs by run
    seed = 1;
    for (int i = 0; i < test.len(); i++) seed = (seed * 31 + test[i]) % 1000003;
    case (test)
      "workload": begin
        hclk_period = 2.5;
        hclk_phase = 0.37;
        u_mem.latency_min = 10;
        u_mem.latency_max = 30;
      end
      "misses": begin
        hclk_period = 2.49;
        hclk_phase = 1.1;
        gap_pct = 15;
        gap_max = 6;
        rsp_pct = 85;
        rsp_burst = 4;
        u_mem.ready_pct = 60;
        u_mem.beat_pct = 60;
        u_mem.latency_min = 1;
        u_mem.latency_max = 150;
      end
      "backpressure": begin
        hclk_period = 2.52;
        hclk_phase = 0.8;
        gap_pct = 10;
        gap_max = 3;
        rsp_pct = 35;
        rsp_burst = 12;
        u_mem.ready_pct = 80;
        u_mem.beat_pct = 80;
        u_mem.latency_min = 4;
        u_mem.latency_max = 40;
      end
      "reset_core", "reset_fabric", "reset_both": begin
        hclk_period = test == "reset_fabric" ? 2.47 : 2.5;
        hclk_phase = test == "reset_core" ? 0.2 : 1.7;
        gap_pct = 10;
        gap_max = 4;
        rsp_pct = 80;
        rsp_burst = 3;
        u_mem.ready_pct = 75;
        u_mem.beat_pct = 75;
        u_mem.latency_min = 20;
        u_mem.latency_max = 90;
      end
      "descriptors": begin
        // fill beats come at once, so fills overlap the lookups still in flight behind a miss
        hclk_period = 2.51;
        hclk_phase = 1.3;
        gap_pct = 5;
        gap_max = 4;
        rsp_pct = 90;
        rsp_burst = 3;
        u_mem.latency_min = 0;
        u_mem.latency_max = 2;
      end
      default: begin
        hclk_period = 2.5 + 0.01 * real'(seed % 3 - 1);
        hclk_phase = 0.05 * real'(seed % 40);
        gap_pct = 5;
        gap_max = 4;
        rsp_pct = 90;
        rsp_burst = 3;
        u_mem.ready_pct = 85;
        u_mem.beat_pct = 85;
        u_mem.latency_min = 2;
        u_mem.latency_max = 60;
      end
    endcase
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("latency_min=%d", number)) u_mem.latency_min = number;
    if ($value$plusargs("latency_max=%d", number)) u_mem.latency_max = number;
    if ($value$plusargs("ready_pct=%d", number)) u_mem.ready_pct = number;
    if ($value$plusargs("beat_pct=%d", number)) u_mem.beat_pct = number;
    void'($urandom(seed));
    u_mem.reset_grace = RESET_GRACE;
    u_ahb.reset_grace = RESET_GRACE;
    u_ahb.max_waits = clk_period > 1.0 ? $rtoi(12.0 * clk_period + 0.999) : 12;
    $display("test %s, clk %0.3f ns, hclk %0.3f ns from %0.3f ns, seed %0d", test, clk_period, hclk_period, hclk_phase, seed);
  endtask

  initial begin
    setup();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(time_limit_ns);
        fail($sformatf("run longer than %0.0f ns", time_limit_ns));
        finish_run();
      end
    join_none

    power_on_reset(test == "reset_both");
    case (test)
      "workload":     test_workload();
      "alias": begin
        test_alias();
        test_idle();
      end
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "ahb":          test_ahb();
      "misses", "backpressure", "descriptors", "nonaffine", "edges", "formats": test_cases();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
