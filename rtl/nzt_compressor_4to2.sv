module nzt_compressor_4to2 (
  input  logic in0,
  input  logic in1,
  input  logic in2,
  input  logic in3,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic parity3;
  logic parity4;

  // first full adder: carry_out never depends on carry_in
  assign parity3 = in0 ^ in1 ^ in2;
  assign carry_out = (in0 & in1) | (in2 & (in0 ^ in1));

  // second full adder
  assign parity4 = parity3 ^ in3;
  assign sum = parity4 ^ carry_in;
  assign carry = parity4 ? carry_in : in3;

endmodule
