module nzt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_next_n
);

  logic first_qn;
  logic second_qn;
  logic third_q;

  // asynchronous stages
  // the first flop is reset (qn high) and the second is set (qn low), so the
  // second qn is already an active-low reset and no inverter sits between the stages
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(second_qn)
  );

  // plain stages
  // these retime the asynchronous assertion, so the output only changes at clock edges
  always_ff @(posedge clk) begin
    third_q <= second_qn;
    rst_out_n <= third_q;
  end

  // the value rst_out_n takes at the next edge
  assign rst_next_n = third_q;

endmodule
