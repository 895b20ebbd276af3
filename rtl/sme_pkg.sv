// Matching engine parameters

`ifndef SME_LANES
`define SME_LANES 4
`endif

package sme_pkg;

  // lanes and passes
  localparam int LANES = `SME_LANES;
  localparam int PASSES = (128 + LANES - 1) / LANES;
  localparam int LAST_D0 = LANES * (PASSES - 1);

  // row geometry
  localparam int ROW_PIXELS = 512;
  localparam int PIXEL_BITS = 64;
  localparam int RESULT_BITS = 32;

  // cycles from the rise of sts_last_pass to the last pass's first read
  localparam int STS_LEAD = 16;

  // result buffer and credits
  localparam int RESULT_BUFFER_WORDS = 16;

endpackage
