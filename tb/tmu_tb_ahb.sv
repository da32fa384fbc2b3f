`timescale 1ns/1ps

module tmu_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        armed,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] addr;
    logic [31:0] wdata;
  } xfer_t;

  // transfers of the next sequence and their results
  xfer_t       seq [$];
  logic [31:0] rdata [$];
  bit          error [$];
  int          waits [$];
  bit          aborted = 0;

  int max_waits = 12;

  // slave outputs as they were at the last edge
  logic [31:0] sampled_rdata = '0;
  logic        sampled_ready = 1;
  logic        sampled_resp = 0;

  always @(posedge hclk) begin
    sampled_rdata <= hrdata;
    sampled_ready <= hreadyout;
    sampled_resp <= hresp;
  end

  // coroutines may resume after the edge's updates, so they act a picosecond late and use the samples
  task automatic next_edge();
    @(posedge hclk);
    #0.001;
  endtask
  int errors = 0;
  int progress = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hmastlock = 0;
    hwdata = '0;
  end

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0t ahb: %s", $realtime, msg);
  endfunction

  function automatic void drive(xfer_t x);
    hsel <= x.sel;
    haddr <= x.addr;
    htrans <= x.trans;
    hwrite <= x.write;
    hsize <= x.size;
    hburst <= 3'($urandom_range(7));
    hprot <= 4'($urandom_range(15));
    hmastlock <= 1'($urandom_range(1));
  endfunction

  function automatic void drive_idle();
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
    hmastlock <= 0;
  endfunction

  // runs seq back to back, or until the fabric reset arrives
  task automatic run();
    int n = seq.size();
    int next = 0;
    int address = -1;
    int data = -1;
    rdata.delete();
    error.delete();
    waits.delete();
    for (int i = 0; i < n; i++) begin
      rdata.push_back('0);
      error.push_back(0);
      waits.push_back(0);
    end
    aborted = 0;

    next_edge();
    if (n > 0) begin
      drive(seq[0]);
      address = 0;
      next = 1;
    end

    while (address >= 0 || data >= 0) begin
      next_edge();
      if (!hresetn) begin
        drive_idle();
        aborted = 1;
        break;
      end
      if (sampled_ready) begin
        if (data >= 0) begin
          rdata[data] = sampled_rdata;
          error[data] = sampled_resp;
          progress++;
        end
        data = address;
        if (next < n) begin
          drive(seq[next]);
          address = next;
          next++;
        end else begin
          drive_idle();
          address = -1;
        end
        if (data >= 0) hwdata <= seq[data].wdata;
      end else if (data >= 0) begin
        waits[data]++;
      end
    end
    seq.delete();
  endtask

  function automatic xfer_t make(bit write, logic [31:0] addr, logic [31:0] wdata,
                                 logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ, bit sel = 1);
    xfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.write = write;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    return x;
  endfunction

  task automatic read(input logic [31:0] addr, output logic [31:0] data, output bit err, output int wait_states);
    seq.push_back(make(0, addr, '0));
    run();
    data = rdata[0];
    err = error[0];
    wait_states = waits[0];
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] data, output bit err, output int wait_states);
    seq.push_back(make(1, addr, data));
    run();
    err = error[0];
    wait_states = waits[0];
  endtask

  // protocol monitor
  bit first_error_cycle = 0;
  int reset_edges = 0;
  int reset_grace = 0;
  int low_run = 0;

  always @(posedge hclk) begin
    reset_edges = hresetn ? 0 : reset_edges + 1;
    if (!hresetn) begin
      if (armed && reset_edges > reset_grace && (!hreadyout || hresp))
        fail($sformatf("slave not idle %0d edges into a fabric reset", reset_edges));
      first_error_cycle = 0;
      low_run = 0;
    end else if (armed) begin
      if (first_error_cycle && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
      if (!first_error_cycle && hresp && hreadyout) fail("ERROR response of one cycle");
      first_error_cycle = hresp && !hreadyout;
      low_run = hreadyout ? 0 : low_run + 1;
      if (low_run == max_waits + 1) fail($sformatf("more than %0d wait states", max_waits));
    end
  end

endmodule
