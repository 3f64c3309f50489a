module nzt_pm_stream (
  input logic        clk,
  input logic        pm_valid,
  input logic        pm_ready,
  input logic [39:0] pm_data,
  input logic        rst_tile_n,
  input logic        stall,
  input logic        copy_valid,
  input logic [7:0]  tile_out_valid
);

  int     stream_file;
  string  stream_name;
  longint cycles;
  longint masks_taken;
  longint cycles_held;

  initial begin
    stream_file = 0;
    cycles = 0;
    masks_taken = 0;
    cycles_held = 0;
    if ($value$plusargs("pm_stream=%s", stream_name)) begin
      stream_file = $fopen(stream_name, "w");
      if (stream_file == 0)
        $error("pm stream: cannot open %s", stream_name);
    end
  end

  // values before the edge, as the receiver sees them
  always @(posedge clk) begin
    cycles++;
    if (pm_valid === 1'b1 && pm_ready === 1'b1)
      masks_taken++;
    if (pm_valid === 1'b1 && pm_ready !== 1'b1)
      cycles_held++;
    if (stream_file != 0) begin
      if (pm_valid === 1'b1)
        $fdisplay(stream_file, "%0d %b %b %h", cycles, pm_valid, pm_ready, pm_data);
      else
        $fdisplay(stream_file, "%0d %b %b -", cycles, pm_valid, pm_ready);
    end
  end

  // copy of the tiles' valid bits
  if (nzt_grade::GATHER_VALID_COPY) begin : g_copy_check
    bit     armed;
    bit     reset_seen;
    longint checked;
    longint stalled;
    longint stalled_in_reset;
    longint mismatches;

    initial begin
      armed = 1'b0;
      reset_seen = 1'b0;
      checked = 0;
      stalled = 0;
      stalled_in_reset = 0;
      mismatches = 0;
    end

    // checking starts at the first edge that sees the tiles' reset released after it was applied
    always @(posedge clk) begin
      if (!armed) begin
        if (rst_tile_n === 1'b0)
          reset_seen = 1'b1;
        else if (reset_seen && rst_tile_n === 1'b1)
          armed = 1'b1;
      end
      if (armed) begin
        checked++;
        if (stall === 1'b1)
          stalled++;
        if (stall === 1'b1 && rst_tile_n === 1'b0)
          stalled_in_reset++;
        if (tile_out_valid !== {8{tile_out_valid[0]}} || copy_valid !== &tile_out_valid) begin
          mismatches++;
          if (mismatches <= 20)
            $error("gather valid copy: cycle %0d: copy %b, tiles' out_valid %b, stall %b, tile reset %b",
                   cycles, copy_valid, tile_out_valid, stall, rst_tile_n);
        end
      end
    end

    final begin
      $display("gather valid copy: %0d cycles checked, %0d with stall, %0d with stall in reset, %0d mismatches",
               checked, stalled, stalled_in_reset, mismatches);
      if (checked == 0)
        $error("gather valid copy: no cycle checked");
    end
  end else begin : g_no_copy
    final
      $display("gather valid copy: not in this grade");
  end

  final begin
    $display("pm stream: %0d cycles, %0d masks taken, %0d cycles held", cycles, masks_taken, cycles_held);
    if (stream_file != 0)
      $fclose(stream_file);
  end

endmodule
