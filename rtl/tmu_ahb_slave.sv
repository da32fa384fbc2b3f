module tmu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn_sync,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core state, already synchronized into hclk
  input  logic        core_in_reset,
  input  logic        core_active,
  input  logic        core_loaded,
  input  logic        core_saw_reset,

  // handshake into the core
  output logic        req_toggle,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [1:0]  req_command,
  input  logic        ack_toggle,
  input  logic [31:0] resp_data,

  output logic [39:6] tex_base,
  output logic [39:5] desc_base
);

  localparam logic [31:0] ID_VALUE = 32'h544D5501;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_TEX_BASE_LO = 4'd1;
  localparam logic [3:0] INDEX_TEX_BASE_HI = 4'd2;
  localparam logic [3:0] INDEX_DESC_BASE_LO = 4'd3;
  localparam logic [3:0] INDEX_DESC_BASE_HI = 4'd4;
  localparam logic [3:0] INDEX_COMMAND = 4'd5;
  localparam logic [3:0] INDEX_STATUS = 4'd6;
  localparam logic [3:0] INDEX_LAST = 4'd9;

  typedef enum logic [1:0] {
    READY,
    ERROR_FIRST,
    CORE_START,
    CORE_WAIT
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [3:0]  data_index;
  logic        data_write;
  logic        data_mapped;
  logic        held;
  logic        fabric_write;
  logic        command_wait;
  logic [31:0] core_read;

  // address phase decode
  logic [3:0] index;
  logic       write;
  logic       request;
  logic       transfer;
  logic       mapped;
  logic       core_register;
  logic       locked_register;
  logic       busy;
  logic       refused;
  logic       handshake_idle;

  // An address phase that meets the synchronizer's last cycle of reset is held
  // with a wait state and answered from its copy in the next cycle, because the
  // master may start in the first cycle after hresetn rises.
  assign index = held ? data_index : haddr[5:2];
  assign write = held ? data_write : hwrite;
  assign request = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));
  assign transfer = held | request;
  assign mapped = held ? data_mapped : (haddr[7:6] == 2'b00) & (haddr[1:0] == 2'b00) & (index <= INDEX_LAST) & (hsize == 3'b010);
  assign core_register = (index == INDEX_COMMAND) | (index > INDEX_STATUS);
  assign locked_register = (index != INDEX_ID) & (index <= INDEX_COMMAND);
  assign busy = command_wait | core_active;
  assign refused = !mapped | (core_register & core_in_reset) | (write & busy & locked_register);
  assign handshake_idle = ack_toggle == req_toggle;

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn_sync) begin
      state <= READY;
      held <= request;
      hreadyout_q <= !request;
      hresp_q <= 1'b0;
      fabric_write <= 1'b0;
      command_wait <= 1'b0;
      req_toggle <= 1'b0;
    end else begin
      held <= 1'b0;
      fabric_write <= 1'b0;
      case (state)
        READY: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            if (refused) begin
              state <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (core_register) begin
              state <= CORE_START;
              hreadyout_q <= 1'b0;
            end else begin
              fabric_write <= write;
            end
          end
        end
        ERROR_FIRST: begin
          state <= READY;
          hreadyout_q <= 1'b1;
        end
        CORE_START: begin
          // hwdata is valid from here on; a handshake left open by a reset is waited out first
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (handshake_idle) begin
            state <= CORE_WAIT;
            req_toggle <= !req_toggle;
            command_wait <= data_write & (data_index == INDEX_COMMAND) & (hwdata[1:0] != 2'b00);
          end
        end
        CORE_WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
            command_wait <= 1'b0;
          end else if (handshake_idle) begin
            state <= READY;
            hreadyout_q <= 1'b1;
            command_wait <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == READY && transfer) begin
      data_index <= index;
      data_write <= write;
      data_mapped <= mapped;
    end
  end

  // request payload, stable from the toggle until the next one
  always_ff @(posedge hclk) begin
    if (state == CORE_START && !core_in_reset && handshake_idle) begin
      req_index <= data_index;
      req_write <= data_write;
      req_command <= hwdata[1:0];
    end
  end

  // the answer is stable once the acknowledge has crossed
  always_ff @(posedge hclk) begin
    if (state == CORE_WAIT && handshake_idle)
      core_read <= resp_data;
  end

  // The shadow bases clear only once the core has seen the fabric reset. A
  // command that the core took before then still copies stable bases.
  always_ff @(posedge hclk) begin
    if (!hresetn_sync && core_saw_reset) begin
      tex_base <= '0;
      desc_base <= '0;
    end else if (fabric_write) begin
      case (data_index)
        INDEX_TEX_BASE_LO: tex_base[31:6] <= hwdata[31:6];
        INDEX_TEX_BASE_HI: tex_base[39:32] <= hwdata[7:0];
        INDEX_DESC_BASE_LO: desc_base[31:5] <= hwdata[31:5];
        INDEX_DESC_BASE_HI: desc_base[39:32] <= hwdata[7:0];
        default: ;
      endcase
    end
  end

  // read data, selected in the data phase so that a write just before is seen
  always_comb begin
    case (data_index)
      INDEX_ID: hrdata = ID_VALUE;
      INDEX_TEX_BASE_LO: hrdata = {tex_base[31:6], 6'b0};
      INDEX_TEX_BASE_HI: hrdata = {24'b0, tex_base[39:32]};
      INDEX_DESC_BASE_LO: hrdata = {desc_base[31:5], 5'b0};
      INDEX_DESC_BASE_HI: hrdata = {24'b0, desc_base[39:32]};
      INDEX_STATUS: hrdata = {29'b0, core_loaded, core_in_reset, busy};
      default: hrdata = core_read;
    endcase
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

endmodule
