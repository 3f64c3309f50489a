module nzt_broadcast
  import nzt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_core_n,
  input  logic                       stall,
  input  logic                       scan_en,
  input  logic                       hold_valid,
  input  logic [QUAD_WIDTH-2:0]      hold_data,
  input  logic [PLANE_ROW_WIDTH-1:0] plane_row,
  input  logic [RAW_ROW_WIDTH-1:0]   raw_row,
  output logic                       tile_valid,
  output logic [STORED_PLANES*PLANE_WIDTH-1:0] tile_planes,
  output logic [PLANE_WIDTH-1:0]     tile_prim_plane,
  output logic                       tile_format_raw,
  output logic [10:0]                tile_x,
  output logic [10:0]                tile_y,
  output logic                       tile_half,
  output logic [TILES-1:0][7:0]      tile_selectors,
  output logic [TILES-1:0][95:0]     tile_raw_depths,
  output logic [TILES-1:0][95:0]     tile_prim_depths,
  output logic [TILES-1:0][3:0]      tile_coverage,
  output logic [PIXELS-1:0]          coverage,
  output logic [SLOT_WIDTH-1:0]      slot
);

  logic                        clk_control;
  logic                        clk_data;
  logic                        hold_half;
  logic [SLOT_WIDTH-1:0]       hold_slot;
  logic                        format_raw;
  logic [2*PIXELS-1:0]         half_selectors;
  logic [2*PIXELS-1:0]         selectors;
  logic [RAW_ROW_WIDTH-1:0]    raw_depths;
  logic [RAW_ROW_WIDTH-1:0]    prim_depths;
  logic [30:0]                 unused_row_bits;

  assign unused_row_bits = plane_row[PLANE_ROW_WIDTH-1:FORMAT_BIT+1];
  assign hold_half = hold_data[QUAD_HALF_BIT];
  assign hold_slot = hold_data[QUAD_SLOT_LSB+:SLOT_WIDTH];

  // format after the slot rule, and the selectors of the quad's half
  assign format_raw = plane_row[FORMAT_BIT] & ~hold_slot[7];
  assign half_selectors = hold_half ? plane_row[SELECTOR_LSB+64+:64] : plane_row[SELECTOR_LSB+:64];

  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~stall & hold_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_core_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= hold_valid;
    end
  end

  // stage R: SRAM read registers and aligned quad data
  always_ff @(posedge clk_data) begin
    tile_planes <= plane_row[STORED_PLANES*PLANE_WIDTH-1:0];
    tile_prim_plane <= hold_data[QUAD_PLANE_LSB+:PLANE_WIDTH];
    tile_format_raw <= format_raw;
    tile_x <= hold_data[QUAD_TILE_X_LSB+:TILE_COORD_WIDTH];
    tile_y <= hold_data[QUAD_TILE_Y_LSB+:TILE_COORD_WIDTH];
    tile_half <= hold_half;
    selectors <= half_selectors;
    raw_depths <= raw_row;
    prim_depths <= hold_data[QUAD_Z_LSB+:RAW_ROW_WIDTH];
    coverage <= hold_data[QUAD_COVERAGE_LSB+:PIXELS];
    slot <= hold_slot;
  end

  // tile t takes quad column t mod 4 and quad row t div 4 of the half
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar i = 0; i < 4; i++) begin : g_pixel
      localparam int P = 8 * (2 * (t / 4) + i / 2) + 2 * (t % 4) + i % 2;

      assign tile_selectors[t][2*i+:2] = selectors[2*P+:2];
      assign tile_raw_depths[t][DEPTH_WIDTH*i+:DEPTH_WIDTH] = raw_depths[DEPTH_WIDTH*P+:DEPTH_WIDTH];
      assign tile_prim_depths[t][DEPTH_WIDTH*i+:DEPTH_WIDTH] = prim_depths[DEPTH_WIDTH*P+:DEPTH_WIDTH];
      assign tile_coverage[t][i] = coverage[P];
    end
  end

endmodule
