package tmu_pkg;

  // sizing
  localparam int TEXELS_PER_BANK = 4;
  localparam int BANKS = 4;
  localparam int PIXELS = 4;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;

  // fixed latencies of the arithmetic pipelines
  localparam int AG_LATENCY = 3;
  localparam int CONV_LATENCY = 6;
  localparam int BANK_LATENCY = 7;

  // formats and filters
  localparam logic [2:0] FMT_RGBA8 = 3'd0;
  localparam logic [2:0] FMT_BC1 = 3'd1;
  localparam logic [2:0] FMT_BC3 = 3'd2;
  localparam logic [2:0] FMT_BC4 = 3'd3;
  localparam logic [2:0] FMT_BC5 = 3'd4;

  localparam logic [1:0] FILTER_BILINEAR = 2'd0;
  localparam logic [1:0] FILTER_TRILINEAR = 2'd1;
  localparam logic [1:0] FILTER_ANISO = 2'd2;

  // descriptor fields, low 64 bits of the 256-bit descriptor
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_FORMAT_LSB = 28;
  localparam int DESC_LOG_WIDTH_LSB = 32;
  localparam int DESC_LOG_HEIGHT_LSB = 36;
  localparam int DESC_LEVELS_LSB = 40;
  localparam int DESC_CLAMP_U_BIT = 44;
  localparam int DESC_CLAMP_V_BIT = 45;
  localparam int DESC_FILTER_LSB = 46;
  localparam int DESC_MAX_ANISO_LSB = 48;
  localparam int DESC_LOD_BIAS_LSB = 56;

  // quad slot word, written by the probe sequencer; descriptor fields are stored already clamped to their legal ranges
  localparam int SLOT_INFO_BITS = 64;
  localparam int SLOT_BASE_LSB = 0;
  localparam int SLOT_FORMAT_LSB = 28;
  localparam int SLOT_LOG_WIDTH_LSB = 31;
  localparam int SLOT_LOG_HEIGHT_LSB = 35;
  localparam int SLOT_LEVELS_LSB = 39;
  localparam int SLOT_CLAMP_U_BIT = 43;
  localparam int SLOT_CLAMP_V_BIT = 44;
  localparam int SLOT_FILTER_LSB = 45;
  localparam int SLOT_LEVEL_LSB = 47;
  localparam int SLOT_FRACTION_LSB = 51;
  localparam int SLOT_RATIO_LSB = 59;

  // tap queue entry kinds
  localparam logic [1:0] ENTRY_SHORT = 2'd0;
  localparam logic [1:0] ENTRY_LONG = 2'd1;
  localparam logic [1:0] ENTRY_EXTENSION = 2'd2;
  localparam logic [1:0] ENTRY_PROBE = 2'd3;

  // memory request tags
  localparam logic [2:0] TAG_DESCRIPTOR = 3'd4;

endpackage
