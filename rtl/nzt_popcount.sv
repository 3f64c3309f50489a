module nzt_popcount (
  input  logic        clk,
  input  logic [31:0] bits,
  output logic [5:0]  count
);

  localparam int GROUPS = 4;

  logic [GROUPS-1:0][3:0] group_sum;
  logic [GROUPS-1:0][3:0] group_q;
  logic [4:0]             low_sum;
  logic [4:0]             high_sum;

  // eight-bit groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0][1:0] pair_sum;
    logic [1:0][2:0] quad_sum;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_sum[p] = {1'b0, bits[8*g+2*p]} + {1'b0, bits[8*g+2*p+1]};
    end

    assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    assign group_sum[g] = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
  end

  // total
  assign low_sum = {1'b0, group_q[0]} + {1'b0, group_q[1]};
  assign high_sum = {1'b0, group_q[2]} + {1'b0, group_q[3]};

  always_ff @(posedge clk) begin
    count <= {1'b0, low_sum} + {1'b0, high_sum};
  end

endmodule
