module nzt_evaluator (
  input  logic        clk_t1,
  input  logic        clk_t2,
  input  logic [39:0] z0,
  input  logic [23:0] dzdx,
  input  logic [23:0] dzdy,
  input  logic [14:0] x,
  input  logic [14:0] y,
  input  logic [23:0] primitive_depth,
  input  logic [1:0]  late_negation,
  output logic        depth_match
);

  // sign compensation of the sixteen partial products and of z0, plus 256
  // so that the carry-propagate sum comes out already rounded half up
  localparam logic [40:0] CORRECTION = 41'h0D5_5600_0100;

  logic [7:0]        x_one;
  logic [7:0]        x_two;
  logic [7:0]        x_negative;
  logic [7:0]        y_one;
  logic [7:0]        y_two;
  logic [7:0]        y_negative;
  logic [7:0][40:0]  x_rows;
  logic [7:0][40:0]  y_rows;
  logic [40:0]       z0_row;
  logic [40:0]       x_first;
  logic [40:0]       x_last;
  logic [40:0]       early_sum;
  logic [40:0]       early_carry;
  logic [15:0][40:0] tree_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][40:0]  partial;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [40:0]       partial0_t1;
  logic [35:0]       partial1_t1;
  logic [39:2]       partial2_t1;
  logic [39:6]       partial3_t1;
  logic [23:0]       primitive_depth_t1;

  logic [3:0][40:0]  last_rows;
  logic [1:0][40:0]  reduced;
  logic [40:0]       biased_sum;
  logic [40:0]       biased_sum_t2;
  logic [23:0]       primitive_depth_t2;
  logic [23:0]       evaluated_depth;

  // t1: booth recoding and partial products
  nzt_booth_recoder u_x_recoder (
    .coordinate     (x),
    .digit_one      (x_one),
    .digit_two      (x_two),
    .digit_negative (x_negative)
  );

  nzt_booth_recoder u_y_recoder (
    .coordinate     (y),
    .digit_one      (y_one),
    .digit_two      (y_two),
    .digit_negative (y_negative)
  );

  nzt_partial_products u_x_products (
    .gradient       (dzdx),
    .digit_one      (x_one),
    .digit_two      (x_two),
    .digit_negative (x_negative),
    .rows           (x_rows)
  );

  nzt_partial_products u_y_products (
    .gradient       (dzdy),
    .digit_one      (y_one),
    .digit_two      (y_two),
    .digit_negative (y_negative),
    .rows           (y_rows)
  );

  // the lowest digit of either coordinate is +1 or -1 because the pixel
  // centre is odd, so its rows are ready early and are merged with z0 in
  // one carry-save row while the other products are still being selected
  assign z0_row = {1'b0, ~z0[39], z0[38:0]};
  assign x_first = x_rows[0] | {CORRECTION[40:25], 25'b0};
  assign x_last = x_rows[7] | {32'b0, CORRECTION[8:0]};

  assign early_sum = z0_row ^ x_first ^ y_rows[0];
  assign early_carry = {(z0_row[39:0] & x_first[39:0]) | (z0_row[39:0] & y_rows[0][39:0]) | (x_first[39:0] & y_rows[0][39:0]), 1'b0};

  // t1: two levels of 4:2 compressors; the z0 rows come one xor later than
  // the partial products, so they take the inputs that a compressor needs last
  assign tree_rows = {y_rows[7:1], x_last, x_rows[6:3], early_sum, early_carry, x_rows[2:1]};

  nzt_compressor_tree #(
    .WIDTH      (41),
    .INPUT_ROWS (16),
    .LEVELS     (2)
  ) u_first_levels (
    .rows_in  (tree_rows),
    .rows_out (partial)
  );

  // bits that are zero for every input are not registered: the low columns
  // that the tree leaves empty in rows 1 to 3, column 40 of rows 2 and 3
  // and column 39 of row 1, which no carry reaches
  always_ff @(posedge clk_t1) begin
    partial0_t1 <= partial[0];
    partial1_t1 <= {partial[1][40], partial[1][38:4]};
    partial2_t1 <= partial[2][39:2];
    partial3_t1 <= partial[3][39:6];
    primitive_depth_t1 <= primitive_depth;
  end

  // t2: last 4:2 level and carry-propagate adder; the +1 of the lowest
  // digits' negations (bit 1 of x and of y, given a cycle later as
  // late_negation) enters here, in free column-0 slots, because it is a
  // constant in most lanes and would leave constant bits in the t1 rows
  assign last_rows[0] = partial0_t1;
  assign last_rows[1] = {partial1_t1[35], 1'b0, partial1_t1[34:0], 3'b0, late_negation[0]};
  assign last_rows[2] = {1'b0, partial2_t1, 2'b0};
  assign last_rows[3] = {1'b0, partial3_t1, 5'b0, late_negation[1]};

  nzt_compressor_tree #(
    .WIDTH      (41),
    .INPUT_ROWS (4),
    .LEVELS     (1)
  ) u_last_level (
    .rows_in  (last_rows),
    .rows_out (reduced)
  );

  nzt_prefix_adder #(
    .WIDTH (41)
  ) u_adder (
    .augend (reduced[0]),
    .addend (reduced[1]),
    .sum    (biased_sum)
  );

  always_ff @(posedge clk_t2) begin
    biased_sum_t2 <= biased_sum;
    primitive_depth_t2 <= primitive_depth_t1;
  end

  // t3: rounding, clamp and compare
  nzt_round_clamp u_round_clamp (
    .biased_sum (biased_sum_t2),
    .depth      (evaluated_depth)
  );

  assign depth_match = evaluated_depth == primitive_depth_t2;

endmodule
