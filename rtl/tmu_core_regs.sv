module tmu_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_in_reset,

  // handshake from the fabric; only req_toggle is synchronized, the rest is held by the fabric
  input  logic        req_toggle,
  input  logic [3:0]  req_index,
  input  logic        req_write,
  input  logic [1:0]  req_command,
  input  logic [39:6] shadow_tex_base,
  input  logic [39:5] shadow_desc_base,
  output logic        ack_toggle,
  output logic [31:0] resp_data,
  output logic        active,
  output logic        loaded,

  output logic [39:6] tex_base,
  output logic [39:5] desc_base,
  output logic        accept,

  input  logic        front_idle,
  input  logic        core_idle,
  input  logic        request_idle,
  input  logic        miss_idle,
  output logic        tap_flush,
  output logic        desc_clear,

  input  logic        line_sent,
  input  logic        beat_dropped,
  input  logic        quad_returned
);

  localparam logic [3:0] INDEX_COMMAND = 4'd5;
  localparam logic [3:0] INDEX_FILL_DROPPED = 4'd7;
  localparam logic [3:0] INDEX_QUADS = 4'd8;
  localparam logic [3:0] INDEX_LINE_MISSES = 4'd9;

  // the units report idle with a few cycles of lag, so the drain waits for a steady run
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    FLUSH,
    FINISH
  } state_t;

  logic        req_seen;
  logic        pending;
  logic        answer;
  logic [3:0]  index_q;
  logic        write_q;
  logic [1:0]  command_q;
  logic [39:6] staged_tex_base;
  logic [39:5] staged_desc_base;
  logic        new_request;
  logic        start;

  state_t      state;
  logic        load_q;
  logic [3:0]  idle_count;
  logic        all_idle;

  logic        quad_event;
  logic [31:0] fill_dropped;
  logic [31:0] quads;
  logic [31:0] line_misses;

  assign new_request = req_toggle != req_seen;
  assign start = pending & write_q & (index_q == INDEX_COMMAND) & (command_q != 2'b00) & !active;

  // handshake; a side in reset tracks the toggle so that nothing stays open
  always_ff @(posedge clk) begin
    if (!rst_n || fabric_in_reset) begin
      req_seen <= req_toggle;
      ack_toggle <= req_toggle;
      pending <= 1'b0;
      answer <= 1'b0;
    end else begin
      pending <= new_request;
      answer <= pending;
      if (new_request)
        req_seen <= req_toggle;
      if (answer)
        ack_toggle <= req_seen;
    end
  end

  // Payload capture, enabled by the synchronized toggle. The bases are staged
  // only in the cycle of a request that can start a command, because the fabric
  // may clear them once this side has seen its reset.
  always_ff @(posedge clk) begin
    if (new_request) begin
      index_q <= req_index;
      write_q <= req_write;
      command_q <= req_command;
    end
    if (new_request && !pending && !active && !fabric_in_reset) begin
      staged_tex_base <= shadow_tex_base;
      staged_desc_base <= shadow_desc_base;
    end
  end

  // answer to a read, loaded a cycle before the acknowledge toggles
  always_ff @(posedge clk) begin
    if (pending) begin
      case (index_q)
        INDEX_FILL_DROPPED: resp_data <= fill_dropped;
        INDEX_QUADS: resp_data <= quads;
        INDEX_LINE_MISSES: resp_data <= line_misses;
        default: resp_data <= '0;
      endcase
    end
  end

  // command sequence
  assign all_idle = front_idle & core_idle & request_idle & miss_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      loaded <= 1'b0;
      accept <= 1'b0;
      load_q <= 1'b0;
      idle_count <= '0;
      tap_flush <= 1'b0;
      desc_clear <= 1'b0;
      tex_base <= '0;
      desc_base <= '0;
    end else begin
      tap_flush <= 1'b0;
      desc_clear <= 1'b0;
      case (state)
        IDLE: begin
          accept <= loaded;
          if (start) begin
            state <= DRAIN;
            active <= 1'b1;
            accept <= 1'b0;
            load_q <= command_q[0];
            idle_count <= '0;
          end
        end
        DRAIN: begin
          idle_count <= all_idle ? idle_count + 1'b1 : '0;
          if (all_idle && idle_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= FLUSH;
            tap_flush <= 1'b1;
            desc_clear <= 1'b1;
            if (load_q) begin
              tex_base <= staged_tex_base;
              desc_base <= staged_desc_base;
            end
          end
        end
        FLUSH: begin
          // loaded moves a cycle before active falls, so the fabric never sees one without the other
          state <= FINISH;
          loaded <= loaded | load_q;
        end
        FINISH: begin
          state <= IDLE;
          active <= 1'b0;
        end
      endcase
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_event <= 1'b0;
      fill_dropped <= '0;
      quads <= '0;
      line_misses <= '0;
    end else begin
      quad_event <= quad_returned;
      if (beat_dropped)
        fill_dropped <= fill_dropped + 1'b1;
      if (quad_event)
        quads <= quads + 1'b1;
      if (line_sent)
        line_misses <= line_misses + 1'b1;
    end
  end

endmodule
