module nzt_arbiter
  import nzt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       rst_core_next_n,
  input  logic       pm_valid,
  input  logic       pm_ready,
  input  logic       fill_valid,
  input  logic       packet_open_next,
  input  logic       packet_end,
  output logic       quad_ready,
  output logic       fill_ready,
  output logic       stall_west,
  output logic       stall_read,
  output logic       stall_east,
  output logic [1:0] stall_tile_row
);

  logic hold_next;
  logic quad_owed_q;
  logic quad_owed_next;
  logic quad_pause_next;
  logic quad_turn;
  logic fill_turn;
  logic quad_ready_next;
  logic fill_ready_next;
  logic stall_next;

  // stall and readies share one expression, so a transfer is taken exactly when stage I advances
  assign hold_next = pm_valid & ~pm_ready;
  assign stall_next = rst_core_n & hold_next;

  always_ff @(posedge clk) begin
    stall_west <= stall_next;
    stall_read <= stall_next;
    stall_east <= stall_next;
    stall_tile_row <= {2{stall_next}};
  end

  // after the last beat of a packet the next slot goes to the quad port
  assign quad_owed_next = packet_end | (quad_owed_q & ~quad_ready);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      quad_owed_q <= 1'b0;
    end else begin
      quad_owed_q <= quad_owed_next;
    end
  end

  // two evaluators need two cycles a quad, so a quad slot is followed by a pause
  if (EVALUATORS == 2) begin : g_quad_pause
    logic quad_last_q;

    assign quad_pause_next = quad_ready | (stall_west & quad_last_q);

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        quad_last_q <= 1'b0;
      end else begin
        quad_last_q <= quad_pause_next;
      end
    end
  end else begin : g_quad_every_slot
    assign quad_pause_next = 1'b0;
  end

  // owner of the next stage I slot
  always_comb begin
    quad_turn = 1'b0;
    fill_turn = 1'b0;
    if (packet_open_next) begin
      fill_turn = 1'b1;
    end else if (quad_owed_next) begin
      quad_turn = 1'b1;
    end else if (quad_pause_next) begin
      fill_turn = fill_valid;
    end else if (fill_valid) begin
      fill_turn = 1'b1;
    end else begin
      quad_turn = 1'b1;
    end
  end

  // readies are offered only in cycles in which stage I advances, and fall with
  // the reset's next value, so that none is high at the edge at which stage I is reset
  assign quad_ready_next = rst_core_n & rst_core_next_n & quad_turn & ~hold_next;
  assign fill_ready_next = rst_core_n & rst_core_next_n & fill_turn & ~hold_next;

  always_ff @(posedge clk) begin
    quad_ready <= quad_ready_next;
    fill_ready <= fill_ready_next;
  end

endmodule
