package nzt_pkg;

  // sizing
  localparam int EVALUATORS = 4;
  localparam int TILES = 8;

  // quad port fields
  localparam int QUAD_WIDTH = 920;
  localparam int DEPTH_WIDTH = 24;
  localparam int PIXELS = 32;
  localparam int PLANE_WIDTH = 88;
  localparam int Z0_WIDTH = 40;
  localparam int GRADIENT_WIDTH = 24;
  localparam int COORD_WIDTH = 15;
  localparam int TILE_COORD_WIDTH = 11;
  localparam int SLOT_WIDTH = 8;

  localparam int QUAD_Z_LSB = 0;
  localparam int QUAD_PLANE_LSB = 768;
  localparam int QUAD_COVERAGE_LSB = 856;
  localparam int QUAD_TILE_X_LSB = 888;
  localparam int QUAD_TILE_Y_LSB = 899;
  localparam int QUAD_HALF_BIT = 910;
  localparam int QUAD_SLOT_LSB = 911;

  // stores
  localparam int PLANE_ROW_WIDTH = 512;
  localparam int STORED_PLANES = 4;
  localparam int SELECTOR_LSB = 352;
  localparam int FORMAT_BIT = 480;
  localparam int RAW_ROW_WIDTH = 768;
  localparam int FILL_WIDTH = 256;

  // pass-mask port
  localparam int PM_WIDTH = 40;

  // scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CLK_CHAINS + TOP_APB_CHAINS + TILES * TILE_CHAINS;
  localparam int TILE_CHAIN_BASE = 4;
  localparam int LAST_CLK_CHAIN = SCAN_CHAINS - 1;

endpackage
