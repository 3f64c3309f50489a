module nzt_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic [2:0]   tile_index,
  input  logic         in_valid,
  input  logic [351:0] in_planes,
  input  logic [87:0]  in_prim_plane,
  input  logic         in_format_raw,
  input  logic [10:0]  in_tile_x,
  input  logic [10:0]  in_tile_y,
  input  logic         in_half,
  input  logic [7:0]   in_selectors,
  input  logic [95:0]  in_raw_depths,
  input  logic [95:0]  in_prim_depths,
  input  logic [3:0]   in_coverage,
  output logic         out_valid,
  output logic [3:0]   out_pass,
  output logic [3:0]   out_identity,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int LANES = nzt_pkg::EVALUATORS;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // stage clocks; reset opens the control gate so that the valid bits clear
  // even while stall is high
  logic clk_control;
  logic clk_t0;
  logic clk_t3;
  logic t0_load;

  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_t0 (
    .clk         (clk),
    .enable      (~stall & t0_load),
    .test_enable (scan_en),
    .gated_clk   (clk_t0)
  );

  nzt_clock_gate u_gate_t3 (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_t3)
  );

  // t0: input register
  logic [351:0] t0_planes;
  logic [87:0]  t0_prim_plane;
  logic         t0_format_raw;
  logic [10:0]  t0_tile_x;
  logic [10:0]  t0_tile_y;
  logic         t0_half;
  logic [2:0]   t0_tile_index;
  logic [7:0]   t0_selectors;
  logic [95:0]  t0_raw_depths;
  logic [95:0]  t0_prim_depths;
  logic [3:0]   t0_coverage;

  always_ff @(posedge clk_t0) begin
    t0_planes <= in_planes;
    t0_prim_plane <= in_prim_plane;
    t0_format_raw <= in_format_raw;
    t0_tile_x <= in_tile_x;
    t0_tile_y <= in_tile_y;
    t0_half <= in_half;
    t0_tile_index <= tile_index;
    t0_selectors <= in_selectors;
    t0_raw_depths <= in_raw_depths;
    t0_prim_depths <= in_prim_depths;
    t0_coverage <= in_coverage;
  end

  // valid bits and pair sequencing
  logic t0_valid;
  logic t1_valid;
  logic t2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic t0_second;
  logic t1_second;
  logic t2_second;
  /* verilator lint_on UNUSEDSIGNAL */

  if (LANES == 4) begin : g_one_cycle
    assign t0_load = 1'b1;
    assign t0_second = 1'b0;
    assign t1_second = 1'b0;
    assign t2_second = 1'b0;

    always_ff @(posedge clk_control) begin
      if (!rst_n) begin
        t0_valid <= 1'b0;
        t1_valid <= 1'b0;
        t2_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        t0_valid <= in_valid;
        t1_valid <= t0_valid;
        t2_valid <= t1_valid;
        out_valid <= t2_valid;
      end
    end
  end else begin : g_two_cycles
    // pixels 0-1 leave t0 first while the quad is held for pixels 2-3
    assign t0_load = ~(t0_valid & ~t0_second);

    always_ff @(posedge clk_control) begin
      if (!rst_n) begin
        t0_valid <= 1'b0;
        t0_second <= 1'b0;
        t1_valid <= 1'b0;
        t1_second <= 1'b0;
        t2_valid <= 1'b0;
        t2_second <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (t0_load) begin
          t0_valid <= in_valid;
          t0_second <= 1'b0;
        end else begin
          t0_second <= 1'b1;
        end
        t1_valid <= t0_valid;
        t1_second <= t0_second;
        t2_valid <= t1_valid;
        t2_second <= t1_second;
        out_valid <= t2_valid & t2_second;
      end
    end
  end

  // t1: identity compares shared by the pixels
  logic [3:0] plane_equal;

  for (genvar plane = 0; plane < 4; plane++) begin : g_identity
    assign plane_equal[plane] = t0_planes[88*plane +: 88] == t0_prim_plane;
  end

  // evaluator lanes
  logic [LANES-1:0] lane_pass;
  logic [LANES-1:0] lane_identity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        clk_t1;
    logic        clk_t2;
    logic [1:0]  pixel;
    logic [1:0]  pixel_t1;
    logic [1:0]  selector;
    logic [87:0] plane;
    logic [23:0] primitive_depth;
    logic [23:0] raw_depth;
    logic        covered;
    logic [14:0] x;
    logic [14:0] y;
    logic        depth_match;

    logic        identity_t1;
    logic        raw_pass_t1;
    logic        evaluate_t1;
    logic        identity_t2;
    logic        raw_pass_t2;
    logic        evaluate_t2;

    nzt_clock_gate u_gate_t1 (
      .clk         (clk),
      .enable      (~stall),
      .test_enable (scan_en),
      .gated_clk   (clk_t1)
    );

    nzt_clock_gate u_gate_t2 (
      .clk         (clk),
      .enable      (~stall),
      .test_enable (scan_en),
      .gated_clk   (clk_t2)
    );

    // pixel served by this lane in this cycle, and one cycle later
    if (LANES == 4) begin : g_fixed
      assign pixel = 2'(lane);
      assign pixel_t1 = 2'(lane);
    end else begin : g_paired
      assign pixel = {t0_second, 1'(lane)};
      assign pixel_t1 = {t1_second, 1'(lane)};
    end

    assign selector = t0_selectors[2*pixel +: 2];
    assign plane = t0_planes[88*selector +: 88];
    assign primitive_depth = t0_prim_depths[24*pixel +: 24];
    assign raw_depth = t0_raw_depths[24*pixel +: 24];
    assign covered = t0_coverage[pixel];

    // pixel centre in half-pixel units
    assign x = {t0_tile_x, t0_tile_index[1:0], pixel[0], 1'b1};
    assign y = {t0_tile_y, t0_half, t0_tile_index[2], pixel[1], 1'b1};

    nzt_evaluator u_evaluator (
      .clk_t1          (clk_t1),
      .clk_t2          (clk_t2),
      .z0              (plane[39:0]),
      .dzdx            (plane[63:40]),
      .dzdy            (plane[87:64]),
      .x               (x),
      .y               (y),
      .primitive_depth (primitive_depth),
      .late_negation   (pixel_t1),
      .depth_match     (depth_match)
    );

    always_ff @(posedge clk_t1) begin
      identity_t1 <= covered & ~t0_format_raw & plane_equal[selector];
      raw_pass_t1 <= covered & t0_format_raw & (raw_depth == primitive_depth);
      evaluate_t1 <= covered & ~t0_format_raw;
    end

    always_ff @(posedge clk_t2) begin
      identity_t2 <= identity_t1;
      raw_pass_t2 <= raw_pass_t1;
      evaluate_t2 <= evaluate_t1;
    end

    assign lane_identity[lane] = identity_t2;
    assign lane_pass[lane] = identity_t2 | raw_pass_t2 | (evaluate_t2 & depth_match);
  end

  // t3: output register; with two lanes pixels 0-1 wait for pixels 2-3
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_output
    logic load;

    assign load = (LANES == 4) || (t2_second == pixel[1]);

    always_ff @(posedge clk_t3) begin
      if (load) begin
        out_pass[pixel] <= lane_pass[pixel % LANES];
        out_identity[pixel] <= lane_identity[pixel % LANES];
      end
    end
  end

endmodule
