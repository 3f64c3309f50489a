module nzt_compressor_tree #(
  parameter int WIDTH = 41,
  parameter int INPUT_ROWS = 16,
  parameter int LEVELS = 3
) (
  input  logic [INPUT_ROWS-1:0][WIDTH-1:0]            rows_in,
  output logic [(INPUT_ROWS>>LEVELS)-1:0][WIDTH-1:0] rows_out
);

  // each level halves the rows with a row of 4:2 compressors per group of
  // four; sums and carries are kept modulo 2^WIDTH
  logic [WIDTH-1:0] level_rows [LEVELS+1][INPUT_ROWS] /* verilator split_var */;

  for (genvar row = 0; row < INPUT_ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows_in[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = (INPUT_ROWS >> level) / 4;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] sum;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] carry;
      logic [WIDTH:0]   chain;
      /* verilator lint_on UNUSEDSIGNAL */

      assign chain[0] = 1'b0;

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        nzt_compressor_4to2 u_compressor (
          .in0       (level_rows[level][4*group][column]),
          .in1       (level_rows[level][4*group+1][column]),
          .in2       (level_rows[level][4*group+2][column]),
          .in3       (level_rows[level][4*group+3][column]),
          .carry_in  (chain[column]),
          .sum       (sum[column]),
          .carry     (carry[column]),
          .carry_out (chain[column+1])
        );
      end

      assign level_rows[level+1][2*group] = sum;
      assign level_rows[level+1][2*group+1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 2 * GROUPS; row < INPUT_ROWS; row++) begin : g_idle
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < (INPUT_ROWS >> LEVELS); row++) begin : g_output
    assign rows_out[row] = level_rows[LEVELS][row];
  end

endmodule
