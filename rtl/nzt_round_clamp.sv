module nzt_round_clamp (
  input  logic [40:0] biased_sum,
  output logic [23:0] depth
);

  // biased_sum is S + 256, so its bits 40:9 are S rounded half up; a tie
  // shows as zero fraction bits and is taken back to even by clearing the
  // lsb, which is then odd
  logic        negative;
  logic        overflow;
  logic        tie;
  logic [23:0] rounded;

  assign negative = biased_sum[40];
  assign overflow = |biased_sum[39:33];
  assign tie = ~|biased_sum[8:0];
  assign rounded = {biased_sum[32:10], biased_sum[9] & ~tie};

  always_comb begin
    if (negative) begin
      depth = '0;
    end else if (overflow) begin
      depth = '1;
    end else begin
      depth = rounded;
    end
  end

endmodule
