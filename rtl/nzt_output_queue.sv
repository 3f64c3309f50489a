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
  logic                second_valid_q;
  logic [PM_WIDTH-1:0] second_q;
  logic                valid_taken;
  logic                valid_kept;
  logic                second_valid_taken;
  logic                second_valid_kept;
  logic [PM_WIDTH-1:0] data_taken;
  logic [PM_WIDTH-1:0] data_kept;

  // the queue is never frozen: it takes what leaves stage G and gives its head
  assign push = ~stall & gather_valid;

  // pm_ready arrives late, so it only chooses between values formed ahead of it;
  // with the queue empty both choices agree
  assign valid_taken = second_valid_q | push;
  assign valid_kept = pm_valid | push;
  assign second_valid_taken = second_valid_q & push;
  assign second_valid_kept = second_valid_q | (pm_valid & push);
  assign data_taken = second_valid_q ? second_q : gather_mask;
  assign data_kept = pm_valid ? pm_data : gather_mask;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pm_valid <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      pm_valid <= pm_ready ? valid_taken : valid_kept;
      second_valid_q <= pm_ready ? second_valid_taken : second_valid_kept;
    end
  end

  always_ff @(posedge clk) begin
    pm_data <= pm_ready ? data_taken : data_kept;
  end

  // the second entry may load a mask that is not kept, which keeps pm_ready off its enable
  always_ff @(posedge clk) begin
    if (push & pm_valid) begin
      second_q <= gather_mask;
    end
  end

endmodule
