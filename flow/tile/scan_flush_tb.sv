module scan_flush_tb;

  logic       clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire  [1:0] scan_out;
  wire        out_valid;
  wire  [3:0] out_pass;
  wire  [3:0] out_identity;

  // functional inputs held still; every flop loads its scan input
  nzt_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .stall          (1'b0),
    .tile_index     (3'd0),
    .in_valid       (1'b0),
    .in_planes      ('0),
    .in_prim_plane  ('0),
    .in_format_raw  (1'b0),
    .in_tile_x      ('0),
    .in_tile_y      ('0),
    .in_half        (1'b0),
    .in_selectors   ('0),
    .in_raw_depths  ('0),
    .in_prim_depths ('0),
    .in_coverage    ('0),
    .out_valid      (out_valid),
    .out_pass       (out_pass),
    .out_identity   (out_identity),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  int length [2];
  int cycles;
  int checked [2];
  int errors;
  bit history [2][$];
  logic [15:0] lfsr [2];

  // each flop's QN feeds the next SI, so a chain of odd length inverts
  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]))
      $fatal(1, "chain lengths missing");
    cycles = (length[0] > length[1] ? length[0] : length[1]) + 256;
    lfsr[0] = 16'hace1;
    lfsr[1] = 16'h1d0b;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 2; chain++) begin
        if (cycle > length[chain]) begin
          bit expected;
          expected = history[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end
    $display("chain 0: %0d flops, %0d bits checked; chain 1: %0d flops, %0d bits checked; %0d errors",
             length[0], checked[0], length[1], checked[1], errors);
    if (errors != 0)
      $error("scan flush failed");
    $finish;
  end

endmodule
