`timescale 1ns / 1ps

module nzt_gather_valid_tb;

  import nzt_pkg::*;

  localparam int CYCLES = 4000;

  logic                  clk;
  logic                  rst_core_n;
  logic                  rst_tile_n;
  logic                  stall;
  logic                  in_valid;
  logic                  out_valid;
  logic [3:0]            out_pass;
  logic [3:0]            out_identity;
  logic                  gather_valid;
  logic [PM_WIDTH-1:0]   gather_mask;
  logic                  ev_gather;
  logic [PIXELS-1:0]     ev_identity;
  logic [PIXELS-1:0]     ev_evaluated;
  logic [1:0]            scan_out;

  // one tile stands for all eight, which the top drives alike
  nzt_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_tile_n),
    .stall          (stall),
    .tile_index     (3'd0),
    .in_valid       (in_valid),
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
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  nzt_gather u_gather (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .rst_tile_n         (rst_tile_n),
    .stall              (stall),
    .scan_en            (1'b0),
    .tile_in_slot       ('0),
    .tile_in_coverage   ('0),
    .tile_in_format_raw (1'b0),
    .tile_in_valid      (in_valid),
    .tile_out_valid     ({TILES{out_valid}}),
    .tile_out_pass      ('0),
    .tile_out_identity  ('0),
    .gather_valid       (gather_valid),
    .gather_mask        (gather_mask),
    .ev_gather          (ev_gather),
    .ev_identity        (ev_identity),
    .ev_evaluated       (ev_evaluated)
  );

  // xorshift, as in the locked testbench
  int unsigned rng_state;

  function automatic int unsigned random_below(int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state % limit;
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // the tiles' reset is one register behind the core's, as in the top
  always @(posedge clk)
    rst_tile_n <= rst_core_n;

  // Stall and reset are drawn independently, so reset also meets a high stall. The top never
  // does that, because its stall register clears in reset, but the tile's control gate allows it.
  int reset_left;

  initial begin
    rng_state = 32'h1F2E_3D4C;
    reset_left = 3;
    rst_core_n = 1'b0;
    stall = 1'b0;
    in_valid = 1'b0;
    forever begin
      @(negedge clk);
      if (reset_left == 0 && random_below(100) < 3)
        reset_left = 1 + random_below(3);
      rst_core_n = reset_left == 0;
      if (reset_left > 0)
        reset_left--;
      stall = random_below(100) < 40;
      in_valid = random_below(100) < 60;
    end
  end

  longint cycles;
  longint checked;
  longint stalled;
  longint stalled_in_reset;
  longint mismatches;

  initial begin
    cycles = 0;
    checked = 0;
    stalled = 0;
    stalled_in_reset = 0;
    mismatches = 0;
  end

  if (nzt_grade::GATHER_VALID_COPY) begin : g_copy_check
    wire [3:0] copy_bits = u_gather.g_valid_copy.valid_q;
    wire [3:0] tile_bits = {u_tile.out_valid, u_tile.t2_valid, u_tile.t1_valid, u_tile.t0_valid};

    // bits before the edge, from the fifth edge on, when the first reset has cleared both
    always @(posedge clk) begin
      cycles++;
      if (cycles > 5) begin
        checked++;
        if (stall)
          stalled++;
        if (stall && !rst_tile_n)
          stalled_in_reset++;
        if (copy_bits !== tile_bits || u_gather.gate_valid !== out_valid) begin
          mismatches++;
          if (mismatches <= 20)
            $error("gather valid unit: cycle %0d: copy %b, tile %b, stall %b, reset %b",
                   cycles, copy_bits, tile_bits, stall, !rst_tile_n);
        end
      end
      if (cycles == CYCLES)
        $finish;
    end
  end else begin : g_no_copy
    initial begin
      $error("gather valid unit: this grade has no copy to check");
      $finish;
    end
  end

  final begin
    $display("gather valid unit: %0d cycles checked, %0d with stall, %0d with stall in reset, %0d mismatches",
             checked, stalled, stalled_in_reset, mismatches);
    if (checked == 0 || stalled_in_reset == 0)
      $error("gather valid unit: stall in reset never reached");
  end

endmodule
