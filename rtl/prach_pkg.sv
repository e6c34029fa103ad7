// Sizes, frame tags and configuration shared by the units of the preamble detector.
package prach_pkg;

  // OCCASION AND BUFFER
  localparam int OCCASION_SAMPLES = 4096;
  localparam int PREAMBLE_SAMPLES = 3072;
  localparam int SYMBOL_SAMPLES   = 256;
  localparam int SYMBOLS          = 12;
  localparam int PRODUCT_BASE     = 1536;
  localparam int MAX_OFFSET       = 1024;

  // SPECTRUM
  localparam int PREAMBLE_BINS    = 139;
  localparam int HALF_BINS        = 69;
  localparam int ROOT_WORDS       = 36;
  localparam int ROOTS            = 7;

  // WIDTHS
  localparam int SAMPLE_W         = 16;
  localparam int FFT_W            = 18;
  localparam int PHASE_W          = 24;
  localparam int CORR_W           = 48;
  localparam int PROFILE_W        = 32;
  localparam int SUM_W            = 40;

  // INPUT PACKET TYPES
  localparam logic [3:0] PKT_SAMPLES = 4'd1;
  localparam logic [3:0] PKT_ROOT    = 4'd2;
  localparam logic [3:0] PKT_GRID    = 4'd3;
  localparam logic [3:0] PKT_DETECT  = 4'd4;
  localparam logic [3:0] PKT_SETUP   = 4'd5;

  // ECHO STATUS
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_SHORT     = 4'd1;
  localparam logic [3:0] STATUS_LONG      = 4'd2;
  localparam logic [3:0] STATUS_UNKNOWN   = 4'd3;
  localparam logic [3:0] STATUS_BAD_FIELD = 4'd4;

  // OUTPUT BEAT KINDS
  localparam logic [3:0] BEAT_ECHO    = 4'd1;
  localparam logic [3:0] BEAT_HEADER  = 4'd2;
  localparam logic [3:0] BEAT_PASS_A  = 4'd3;
  localparam logic [3:0] BEAT_PASS_B  = 4'd4;
  localparam logic [3:0] BEAT_TRAILER = 4'd5;

  // FRAME TAG
  typedef struct packed {
    logic [2:0] root;
    logic [3:0] symbol;
    logic       inverse;
  } frame_tag_t;

  // CONFIGURATION
  typedef struct packed {
    logic [3:0]  hyp_count_m1;
    logic [23:0] hyp_step;
    logic [15:0] threshold;
    logic [7:0]  window_start;
    logic [3:0]  window_log2;
    logic [10:0] offset;
    logic [6:0]  root_enable;
    logic [6:0]  root_loaded;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    hyp_count_m1: 4'd0,
    hyp_step:     24'd0,
    threshold:    16'h4000,
    window_start: 8'd0,
    window_log2:  4'd8,
    offset:       11'd0,
    root_enable:  7'd0,
    root_loaded:  7'd0
  };

endpackage
