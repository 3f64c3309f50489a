`timescale 1ns / 1ps

module scan_flush_top_tb;

  import nzt_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               quad_ready;
  wire               fill_ready;
  wire               pm_valid;
  wire  [39:0]       pm_data;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  // both clocks at the shift rate and in phase, resets held off, functional inputs still
  nzt_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .quad_valid  (1'b0),
    .quad_ready  (quad_ready),
    .quad_data   ('0),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_data   ('0),
    .pm_valid    (pm_valid),
    .pm_ready    (1'b0),
    .pm_data     (pm_data),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit history [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int cycles;
  int failed;
  int max_length = 1500;

  // every flop hands its QN to the next SI, so a chain of odd length inverts
  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "length of chain %0d missing", chain);
      if (length[chain] + 256 > cycles) cycles = length[chain] + 256;
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f3b);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain] && cycle < length[chain] + 256) begin
          bit expected;
          expected = history[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = errors[chain] == 0 && checked[chain] > 0 && length[chain] <= max_length;
      $display("chain %2d  scan_in[%0d]  %5d flops%s  %4d bits checked  %0d errors  %s", chain, chain, length[chain],
               length[chain] > max_length ? " (over the limit)" : "", checked[chain], errors[chain],
               good ? "PASS" : "FAIL");
      if (!good) failed++;
    end
    if (failed != 0)
      $error("scan flush failed on %0d of %0d chains", failed, CHAINS);
    else
      $display("scan flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
