module nzt_quad_hold
  import nzt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  input_valid,
  input  logic [QUAD_WIDTH-2:0] input_data,
  output logic                  hold_valid,
  output logic [QUAD_WIDTH-2:0] hold_data
);

  logic clk_control;
  logic clk_data;

  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~stall & input_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_control) begin
    if (!rst_core_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= input_valid;
    end
  end

  always_ff @(posedge clk_data) begin
    hold_data <= input_data;
  end

endmodule
