module tmu_expander
  import tmu_pkg::*;
#(
  parameter int T = TEXELS_PER_BANK,
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [7:0]          queue_wr_ptr,
  output logic                rd_en,
  output logic [6:0]          rd_addr,
  input  logic [127:0]        rd_data,

  output logic [4:0]          expand_slot,
  input  logic [63:0]         expand_info,
  input  logic [7:0]          restart_header,

  input  logic                restart_valid,
  input  logic [4:0]          restart_slot,
  input  logic [4:0]          restart_group,
  input  logic [1:0]          restart_epoch,
  input  logic                hold,

  output logic                ag_valid,
  output logic [87:0]         ag_hx,
  output logic [87:0]         ag_hy,
  output logic [23:0]         ag_delta_x,
  output logic [23:0]         ag_delta_y,
  output logic [3:0]          ag_level,
  output logic [63:0]         ag_slot_info,
  output logic [TAG_BITS-1:0] ag_tag
);

  // entry in the read register of the queue
  logic        x_valid;
  logic [7:0]  x_ptr;
  logic [1:0]  kind;
  logic        last_entry;
  logic [4:0]  entry_slot;

  // quad position and progress
  logic [21:0] quad_x [4];
  logic [21:0] quad_y [4];
  logic        sub;
  logic [3:0]  probe;
  logic        seeking;
  logic [4:0]  target;
  logic [1:0]  epoch;

  // slot fields
  logic [1:0]  filter;
  logic        bilinear;
  logic        aniso;
  logic [4:0]  ratio;
  logic [3:0]  level;
  logic [3:0]  max_level;
  logic [3:0]  coarse_level;
  logic [2:0]  format;

  logic [21:0] entry_x [4];
  logic [21:0] entry_y [4];
  logic [87:0] group_x;
  logic [87:0] group_y;
  logic        produces;
  logic        jump;
  logic        sub_now;
  logic        issue;
  logic        entry_done;
  logic        consume;
  logic        last_group;
  logic [4:0]  group;
  logic [7:0]  next_ptr;
  logic        next_valid;

  assign kind = rd_data[1:0];
  assign last_entry = (kind == ENTRY_SHORT) ? rd_data[123] : (kind == ENTRY_PROBE) ? rd_data[55] : rd_data[95];
  assign entry_slot = (kind == ENTRY_SHORT) ? rd_data[122:118] : (kind == ENTRY_PROBE) ? rd_data[54:50] : rd_data[94:90];

  assign filter = expand_info[SLOT_FILTER_LSB +: 2];
  assign bilinear = filter == FILTER_BILINEAR;
  assign aniso = filter[1];
  assign ratio = expand_info[SLOT_RATIO_LSB +: 5];
  assign level = expand_info[SLOT_LEVEL_LSB +: 4];
  assign max_level = expand_info[SLOT_LEVELS_LSB +: 4] - 4'd1;
  assign coarse_level = (level < max_level) ? level + 4'd1 : level;
  assign format = expand_info[SLOT_FORMAT_LSB +: 3];

  // positions held by this entry: a short header rebuilds all four pixels from pixel 0 and the offsets
  always_comb begin
    entry_x[0] = rd_data[23:2];
    entry_y[0] = rd_data[45:24];
    for (int p = 1; p < 4; p++) begin
      entry_x[p] = rd_data[23:2] + {{10{rd_data[57 + 24*(p-1)]}}, rd_data[46 + 24*(p-1) +: 12]};
      entry_y[p] = rd_data[45:24] + {{10{rd_data[69 + 24*(p-1)]}}, rd_data[58 + 24*(p-1) +: 12]};
    end
    if (kind == ENTRY_LONG || kind == ENTRY_EXTENSION) begin
      entry_x[1] = rd_data[67:46];
      entry_y[1] = rd_data[89:68];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      group_x[22*p +: 22] = quad_x[p];
      group_y[22*p +: 22] = quad_y[p];
    end
    if (kind == ENTRY_SHORT) begin
      for (int p = 0; p < 4; p++) begin
        group_x[22*p +: 22] = entry_x[p];
        group_y[22*p +: 22] = entry_y[p];
      end
    end else if (kind == ENTRY_EXTENSION) begin
      group_x[44 +: 44] = {entry_x[1], entry_x[0]};
      group_y[44 +: 44] = {entry_y[1], entry_y[0]};
    end
  end

  // below four lanes a group needs at least SPACING beats, so groups are sent no faster
  localparam int SPACING = (4 + T - 1) / T;
  logic paced;

  if (SPACING > 1) begin : g_pace
    logic [1:0] wait_count;
    always_ff @(posedge clk) begin
      if (!rst_n)
        wait_count <= 2'd0;
      else if (issue)
        wait_count <= 2'(SPACING - 1);
      else if (wait_count != 2'd0)
        wait_count <= wait_count - 2'd1;
    end
    assign paced = wait_count == 2'd0;
  end else begin : g_no_pace
    assign paced = 1'b1;
  end

  // a seek skips the groups before the target; a target past probe 0 jumps straight to its probe entry
  assign produces = x_valid && kind != ENTRY_LONG;
  assign jump = produces && seeking && kind != ENTRY_PROBE && target[4:1] != 4'd0;
  assign sub_now = seeking ? target[0] : sub;
  assign issue = produces && !jump && !hold && !restart_valid && paced;
  assign entry_done = bilinear || sub_now;
  assign consume = x_valid && !restart_valid && (kind == ENTRY_LONG || jump || (issue && entry_done));
  assign group = {probe, sub_now};
  assign last_group = bilinear || (sub_now && (!aniso || {1'b0, probe} == ratio - 5'd1));

  always_comb begin
    next_ptr = x_ptr;
    if (restart_valid)
      next_ptr = restart_header;
    else if (jump)
      next_ptr = x_ptr + {4'd0, target[4:1]};
    else if (consume)
      next_ptr = x_ptr + 8'd1;
  end

  assign next_valid = next_ptr != queue_wr_ptr;
  assign rd_en = next_valid;
  assign rd_addr = next_ptr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_ptr <= 8'd0;
      expand_slot <= 5'd0;
      sub <= 1'b0;
      probe <= 4'd0;
      seeking <= 1'b0;
      target <= 5'd0;
      epoch <= 2'd0;
      ag_valid <= 1'b0;
    end else begin
      x_valid <= next_valid;
      x_ptr <= next_ptr;
      ag_valid <= issue;
      if (restart_valid) begin
        expand_slot <= restart_slot;
        sub <= 1'b0;
        probe <= 4'd0;
        seeking <= 1'b1;
        target <= restart_group;
        epoch <= restart_epoch;
      end else begin
        if (issue) begin
          seeking <= 1'b0;
          sub <= !entry_done;
        end
        if (consume) begin
          sub <= 1'b0;
          if (last_entry) begin
            expand_slot <= expand_slot + 5'd1;
            probe <= 4'd0;
          end else if (jump)
            probe <= target[4:1];
          else if (kind != ENTRY_LONG)
            probe <= probe + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      case (kind)
        ENTRY_SHORT: begin
          quad_x <= entry_x;
          quad_y <= entry_y;
        end
        ENTRY_LONG: begin
          quad_x[0] <= entry_x[0];
          quad_y[0] <= entry_y[0];
          quad_x[1] <= entry_x[1];
          quad_y[1] <= entry_y[1];
        end
        ENTRY_EXTENSION: begin
          quad_x[2] <= entry_x[0];
          quad_y[2] <= entry_y[0];
          quad_x[3] <= entry_x[1];
          quad_y[3] <= entry_y[1];
        end
        default: ;
      endcase
    end
  end

  // the slot of every entry follows from the order of the quads
  always_ff @(posedge clk) begin
    if (rst_n && x_valid && !restart_valid)
      assert (entry_slot == expand_slot);
  end

  // addrgen input register
  always_ff @(posedge clk) begin
    if (issue) begin
      ag_hx <= group_x;
      ag_hy <= group_y;
      ag_delta_x <= (kind == ENTRY_PROBE) ? rd_data[25:2] : 24'd0;
      ag_delta_y <= (kind == ENTRY_PROBE) ? rd_data[49:26] : 24'd0;
      ag_level <= sub_now ? coarse_level : level;
      ag_slot_info <= expand_info;
      ag_tag <= {last_group, group, expand_slot, format, epoch};
    end
  end

endmodule
