module nzt_quad_input
  import nzt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  quad_valid,
  input  logic                  quad_ready,
  input  logic [QUAD_WIDTH-2:0] quad_data,
  output logic                  stage_valid,
  output logic [QUAD_WIDTH-2:0] stage_data
);

  logic clk_control;
  logic clk_data;
  logic valid_q;
  logic granted_q;

  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~stall & quad_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  // port registers with nothing ahead of them
  always_ff @(posedge clk_control) begin
    valid_q <= quad_valid;
  end

  always_ff @(posedge clk_control) begin
    if (!rst_core_n) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= quad_ready;
    end
  end

  always_ff @(posedge clk_data) begin
    stage_data <= quad_data;
  end

  assign stage_valid = valid_q & granted_q;

endmodule
