module nzt_gather
  import nzt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     rst_tile_n,
  input  logic                     stall,
  input  logic                     scan_en,
  input  logic [SLOT_WIDTH-1:0]    tile_in_slot,
  input  logic [PIXELS-1:0]        tile_in_coverage,
  input  logic                     tile_in_format_raw,
  input  logic                     tile_in_valid,
  input  logic [TILES-1:0]         tile_out_valid,
  input  logic [TILES-1:0][3:0]    tile_out_pass,
  input  logic [TILES-1:0][3:0]    tile_out_identity,
  output logic                     gather_valid,
  output logic [PM_WIDTH-1:0]      gather_mask,
  output logic                     ev_gather,
  output logic [PIXELS-1:0]        ev_identity,
  output logic [PIXELS-1:0]        ev_evaluated
);

  localparam int DELAY = (nzt_pkg::EVALUATORS == 2) ? 5 : 4;

  logic                             clk_delay;
  logic                             clk_control;
  logic                             clk_data;
  logic [DELAY-1:0][SLOT_WIDTH-1:0] delay_slot_q;
  logic [DELAY-1:0][PIXELS-1:0]     delay_coverage_q;
  logic [DELAY-1:0]                 delay_format_q;
  logic [PIXELS-1:0]                pass;
  logic [PIXELS-1:0]                identity;
  logic [PIXELS-1:0]                pass_q;
  logic [PIXELS-1:0]                identity_q;
  logic [SLOT_WIDTH-1:0]            slot_q;
  logic [PIXELS-1:0]                coverage_q;
  logic                             format_raw_q;
  logic                             gathered_q;
  logic                             tiles_valid;
  logic                             gate_valid;

  // slot, coverage and format travel beside the four tile stages
  nzt_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    delay_slot_q <= {delay_slot_q[DELAY-2:0], tile_in_slot};
    delay_coverage_q <= {delay_coverage_q[DELAY-2:0], tile_in_coverage};
    delay_format_q <= {delay_format_q[DELAY-2:0], tile_in_format_raw};
  end

  // tile pixels back to half-tile pixel order
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar i = 0; i < 4; i++) begin : g_pixel
      localparam int P = 8 * (2 * (t / 4) + i / 2) + 2 * (t % 4) + i % 2;

      assign pass[P] = tile_out_pass[t][i];
      assign identity[P] = tile_out_identity[t][i];
    end
  end

  // stage G
  // validity comes from the tiles themselves, all eight in step
  assign tiles_valid = &tile_out_valid;

  if (nzt_grade::GATHER_VALID_COPY) begin : g_valid_copy
    // The data gate's enable takes the tiles' valid from a copy of their four valid bits,
    // kept here with the tiles' reset and enable, so no path runs from the tiles' out_valid
    // into a gate enable. Written for four evaluators.
    logic       clk_valid;
    logic [3:0] valid_q;

    if (nzt_pkg::EVALUATORS != 4) begin : g_check
      $error("the gather's valid copy follows the four-evaluator tile");
    end

    nzt_clock_gate u_gate_valid (
      .clk         (clk),
      .enable      (~stall | ~rst_tile_n),
      .test_enable (scan_en),
      .gated_clk   (clk_valid)
    );

    always_ff @(posedge clk_valid) begin
      if (!rst_tile_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= {valid_q[2:0], tile_in_valid};
      end
    end

    assign gate_valid = valid_q[3];
  end else begin : g_valid_tiles
    assign gate_valid = tiles_valid;
  end

  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~stall & gate_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_core_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= tiles_valid;
    end
  end

  always_ff @(posedge clk_data) begin
    pass_q <= pass;
    identity_q <= identity;
    slot_q <= delay_slot_q[DELAY-1];
    coverage_q <= delay_coverage_q[DELAY-1];
    format_raw_q <= delay_format_q[DELAY-1];
  end

  assign gather_mask = {slot_q, pass_q};

  // one pulse for each half-tile that stage G takes
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      gathered_q <= 1'b0;
    end else begin
      gathered_q <= ~stall & tiles_valid;
    end
  end

  assign ev_gather = gathered_q;
  assign ev_identity = identity_q;
  assign ev_evaluated = coverage_q & ~identity_q & {PIXELS{~format_raw_q}};

endmodule
