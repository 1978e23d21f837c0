// Sizes and constants shared by the units
package odc_pkg;

  // block-prediction candidates per group (6 to 10)
  localparam int BP_VECTORS = 6;
  localparam int VBITS = (BP_VECTORS <= 8) ? 3 : 4;
  localparam int BP_RANGE = (BP_VECTORS - 2) / 2;

  // frame geometry
  localparam int MAX_WIDTH = 1920;
  localparam int MAX_HEIGHT = 720;
  localparam int RESET_WIDTH = 1920;
  localparam int RESET_HEIGHT = 720;

  // rate control, in bits
  localparam int BITS_PER_GROUP = 24;
  localparam int FULLNESS_MAX = 12288;
  localparam int FULLNESS_STEP = 1536;
  localparam int FULLNESS_RESET = 64;
  localparam int HEADER_BITS = 64;
  localparam int QP_MAX = 7;

  // memory layout, in 64-bit words
  localparam logic [19:0] REGION_WORDS = 20'h2A800;
  localparam logic [19:0] RESET_BASE0 = 20'h00000;
  localparam logic [19:0] RESET_BASE1 = 20'h2A800;

  // macro index for BIST status
  localparam int MACROS = 14;

  // reconstructed pixel in a line buffer word: {6'b0, Cg[8:0], Co[8:0], Y[7:0]}
  localparam int PIXEL_BITS = 26;

endpackage
