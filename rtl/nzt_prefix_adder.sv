module nzt_prefix_adder #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  localparam int STAGES = $clog2(WIDTH);

  // sklansky carry tree: at stage s every bit in the upper half of a block
  // of 2^(s+1) bits takes the group term of the block's lower half
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] group_generate  [STAGES+1];
  logic [WIDTH-1:0] group_propagate [STAGES+1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign group_generate[0] = augend & addend;
  assign group_propagate[0] = augend ^ addend;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int SPAN = 1 << stage;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int SOURCE = (bit_index / (2 * SPAN)) * (2 * SPAN) + SPAN - 1;

      if ((bit_index / SPAN) % 2 == 1) begin : g_combine
        assign group_generate[stage+1][bit_index] = group_generate[stage][bit_index] | (group_propagate[stage][bit_index] & group_generate[stage][SOURCE]);
        assign group_propagate[stage+1][bit_index] = group_propagate[stage][bit_index] & group_propagate[stage][SOURCE];
      end else begin : g_pass
        assign group_generate[stage+1][bit_index] = group_generate[stage][bit_index];
        assign group_propagate[stage+1][bit_index] = group_propagate[stage][bit_index];
      end
    end
  end

  assign sum = group_propagate[0] ^ {group_generate[STAGES][WIDTH-2:0], 1'b0};

endmodule
