// -----------------------------------------------------------------------------
// kvq_pkg.sv  Jamuna-KVQ sizes and shared constants
// -----------------------------------------------------------------------------
package kvq_pkg;

  // Sizes
  localparam int QUANT_DATAPATHS = 4;
  localparam int LANES           = 4;
  localparam int LANE_SLOTS      = 3;
  localparam int RESET_STAGES    = 3;

  // K/V sideband
  localparam int BEAT_BITS     = 512;
  localparam int ELEMENTS      = 32;
  localparam int HEAD_BITS     = 6;
  localparam int LAYER_BITS    = 7;
  localparam int TOKEN_BITS    = 16;
  localparam int CHANNELS      = 128;
  localparam int TILE_TOKENS   = 16;

  // Streams and egress
  localparam int STREAM_BITS   = 128;
  localparam int WORD_BITS     = 512;
  localparam int CREDIT_BITS   = 12;
  localparam int CR_COUNT_BITS = 8;

  // Page lengths in words
  localparam int PAGE_KEY_INT8   = 38;
  localparam int PAGE_KEY_INT4   = 22;
  localparam int PAGE_VALUE_INT8 = 35;
  localparam int PAGE_VALUE_INT4 = 19;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_CODE_WIDTH0  = 12'h010;
  localparam logic [11:0] REG_HEAD_MAP0    = 12'h020;
  localparam logic [11:0] REG_BEAT_COUNT   = 12'h040;
  localparam logic [11:0] REG_PAGE_COUNT   = 12'h044;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h048;
  localparam logic [11:0] REG_CREDIT_COUNT = 12'h04C;
  localparam logic [31:0] ID_VALUE         = 32'h4B56_5101;
  localparam logic [31:0] HEAD_MAP_RESET   = 32'hE4E4_E4E4;

endpackage
