module nzt_partial_products (
  input  logic [23:0]      gradient,
  input  logic [7:0]       digit_one,
  input  logic [7:0]       digit_two,
  input  logic [7:0]       digit_negative,
  output logic [7:0][40:0] rows
);

  logic [24:0] single;
  logic [24:0] double;

  assign single = {gradient[23], gradient};
  assign double = {gradient, 1'b0};

  // row m holds digit m's product at column 2m with its sign bit inverted
  // (the sign extension is folded into a constant row elsewhere) and, from
  // row 2 on, the +1 of digit m-1's negation in the free column 2m-2; the
  // caller places the +1 of digit 0
  for (genvar m = 0; m < 8; m++) begin : g_row
    logic [24:0] selected;
    logic [24:0] product;
    logic [40:0] placed;

    assign selected = ({25{digit_one[m]}} & single) | ({25{digit_two[m]}} & double);
    assign product = selected ^ {25{digit_negative[m]}};
    assign placed = {16'b0, ~product[24], product[23:0]} << (2 * m);

    if (m < 2) begin : g_first
      assign rows[m] = placed;
    end else begin : g_next
      assign rows[m] = placed | ({40'b0, digit_negative[m-1]} << (2 * m - 2));
    end
  end

endmodule
