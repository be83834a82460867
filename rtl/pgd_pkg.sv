// Shared sizes of the paging decoder
package pgd_pkg;

  // Decoder lanes, the largest lifting size that the decoder holds
  localparam int LANES = 48;

  // APP and check-node value widths
  localparam int APP_BITS = 8;
  localparam int LLR_BITS = 6;
  localparam int CN_MAG_BITS = 5;

  // Base graph 2
  localparam int BG_COLUMNS = 52;
  localparam int BG_LAYERS = 42;
  localparam int BG_MAX_DEGREE = 10;

  // SSB
  localparam int RE_BITS = 12;
  localparam int SSB_BEATS = 480;
  localparam int SSB_INDICES = 8;

endpackage
