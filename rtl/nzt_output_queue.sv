module nzt_output_queue
  import nzt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                stall,
  input  logic                gather_valid,
  input  logic [PM_WIDTH-1:0] gather_mask,
  input  logic                pm_ready,
  output logic                pm_valid,
  output logic [PM_WIDTH-1:0] pm_data
);

  logic                push;
  logic                pop;
  logic                second_valid_q;
  logic [PM_WIDTH-1:0] second_q;
  logic                head_load;
  logic                second_load;

  // the queue is never frozen: it takes what leaves stage G and gives its head
  assign push = ~stall & gather_valid;
  assign pop = pm_valid & pm_ready;

  assign head_load = pop | ~pm_valid;
  assign second_load = push & pm_valid & ~(pop & ~second_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pm_valid <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      pm_valid <= pop ? (second_valid_q | push) : (pm_valid | push);
      second_valid_q <= pop ? (second_valid_q & push) : (second_valid_q | (pm_valid & push));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      pm_data <= second_valid_q ? second_q : gather_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_q <= gather_mask;
    end
  end

`ifndef SYNTHESIS
  // the freeze acts one cycle late, and the second entry takes the one mask that slips through
  no_overflow: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
    !(push && !pop && second_valid_q));

  no_underflow: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
    pop |-> pm_valid);

  entries_in_order: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
    second_valid_q |-> pm_valid);
`endif

endmodule
