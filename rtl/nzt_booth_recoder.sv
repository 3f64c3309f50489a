module nzt_booth_recoder (
  input  logic [14:0] coordinate,
  output logic [7:0]  digit_one,
  output logic [7:0]  digit_two,
  output logic [7:0]  digit_negative
);

  // the coordinate is unsigned, so a zero sign bit and a zero bit below
  // the lsb are appended; the top digit is then never negative
  logic [16:0] padded;

  assign padded = {1'b0, coordinate, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];

    assign digit_one[digit] = middle ^ low;
    assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[digit] = high & ~(middle & low);
  end

endmodule
