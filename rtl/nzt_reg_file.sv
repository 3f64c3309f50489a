module nzt_reg_file (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        req,
  input  logic [3:0]  req_index,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  input  logic        ev_mask_taken,
  input  logic [31:0] ev_mask_pass,
  input  logic        ev_gather,
  input  logic [31:0] ev_identity,
  input  logic [31:0] ev_evaluated,
  input  logic        ev_stall,
  input  logic        ev_fill_beat,
  input  logic        ev_fill_error
);

  localparam int COUNTERS = 7;
  localparam logic [3:0] CTRL_INDEX = 4'd1;
  localparam logic [3:0] STATUS_INDEX = 4'd2;
  localparam logic [3:0] COUNTER_BASE = 4'd4;

  localparam int HALF_TILES = 0;
  localparam int PIXELS_PASSED = 1;
  localparam int IDENTITY_PASSES = 2;
  localparam int EVALUATED = 3;
  localparam int STALL_CYCLES = 4;
  localparam int FILL_BEATS = 5;
  localparam int FILL_ERRORS = 6;

  logic        pending_q;
  logic        start;
  logic [3:0]  index_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic        mask_taken_q;
  logic [31:0] mask_pass_q;
  logic        gather_q;
  logic [31:0] identity_q;
  logic [31:0] evaluated_q;
  logic        stall_event_q;
  logic        fill_beat_q;
  logic        fill_error_q;

  logic [3:0]  single_events;
  logic [3:0]  single_first_q;
  logic [3:0]  single_second_q;
  logic [5:0]  pass_count;
  logic [5:0]  identity_count;
  logic [5:0]  evaluated_count;

  logic                      count_enable_q;
  logic                      fill_error_status_q;
  logic                      fill_overrun_status_q;
  logic                      ctrl_write;
  logic                      status_write;
  logic [COUNTERS-1:0]       counter_write;
  logic [COUNTERS-1:0][5:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [31:0]               read_value;

  // request handshake
  // ack follows req in reset, with the error flag set, so a request is answered however
  // long the reset lasts, and one seen in reset is never served after it
  assign start = rst_core_n && req && !ack && !pending_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    ack <= req && (ack || pending_q || !rst_core_n);
    if (!ack) begin
      ack_error <= !rst_core_n;
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= req_index;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  // event inputs
  always_ff @(posedge clk) begin
    mask_taken_q <= ev_mask_taken;
    mask_pass_q <= ev_mask_pass;
    gather_q <= ev_gather;
    identity_q <= ev_identity;
    evaluated_q <= ev_evaluated;
    stall_event_q <= ev_stall;
    fill_beat_q <= ev_fill_beat;
    fill_error_q <= ev_fill_error;
  end

  // population counts
  nzt_popcount u_pass_count (
    .clk(clk),
    .bits(mask_pass_q & {32{mask_taken_q}}),
    .count(pass_count)
  );

  nzt_popcount u_identity_count (
    .clk(clk),
    .bits(identity_q & {32{gather_q}}),
    .count(identity_count)
  );

  nzt_popcount u_evaluated_count (
    .clk(clk),
    .bits(evaluated_q & {32{gather_q}}),
    .count(evaluated_count)
  );

  // single events
  // delayed by the two count stages so that every counter sees an event at the same edge
  assign single_events = {fill_error_q, fill_beat_q, stall_event_q, mask_taken_q};

  always_ff @(posedge clk) begin
    single_first_q <= single_events;
    single_second_q <= single_first_q;
  end

  assign increment[HALF_TILES] = {5'd0, single_second_q[0]};
  assign increment[PIXELS_PASSED] = pass_count;
  assign increment[IDENTITY_PASSES] = identity_count;
  assign increment[EVALUATED] = evaluated_count;
  assign increment[STALL_CYCLES] = {5'd0, single_second_q[1]};
  assign increment[FILL_BEATS] = {5'd0, single_second_q[2]};
  assign increment[FILL_ERRORS] = {5'd0, single_second_q[3]};

  // register writes
  assign ctrl_write = pending_q && write_q && index_q == CTRL_INDEX;
  assign status_write = pending_q && write_q && index_q == STATUS_INDEX;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter_write
    assign counter_write[c] = pending_q && write_q && index_q == COUNTER_BASE + 4'(c);
  end

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      count_enable_q <= 1'b1;
      fill_error_status_q <= 1'b0;
    end else begin
      if (ctrl_write) begin
        count_enable_q <= wdata_q[0];
      end
      if (single_second_q[3]) begin
        fill_error_status_q <= 1'b1;
      end else if (status_write && wdata_q[0]) begin
        fill_error_status_q <= 1'b0;
      end
    end
  end

  // a bad header while FILL_ERROR is still set; set wins over clear as for bit 0
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill_overrun_status_q <= 1'b0;
    end else if (single_second_q[3] && fill_error_status_q) begin
      fill_overrun_status_q <= 1'b1;
    end else if (status_write && wdata_q[1]) begin
      fill_overrun_status_q <= 1'b0;
    end
  end

  // counters
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        counter_q[c] <= '0;
      end else if (counter_write[c]) begin
        counter_q[c] <= wdata_q;
      end else if (count_enable_q) begin
        counter_q[c] <= counter_q[c] + {26'd0, increment[c]};
      end
    end
  end

  // read data
  // held from the serving cycle until the next request, which cannot come before ack has
  // been seen low
  always_comb begin
    read_value = '0;
    case (index_q)
      CTRL_INDEX: read_value[0] = count_enable_q;
      STATUS_INDEX: read_value[1:0] = {fill_overrun_status_q, fill_error_status_q};
      4'd4: read_value = counter_q[HALF_TILES];
      4'd5: read_value = counter_q[PIXELS_PASSED];
      4'd6: read_value = counter_q[IDENTITY_PASSES];
      4'd7: read_value = counter_q[EVALUATED];
      4'd8: read_value = counter_q[STALL_CYCLES];
      4'd9: read_value = counter_q[FILL_BEATS];
      4'd10: read_value = counter_q[FILL_ERRORS];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending_q) begin
      ack_rdata <= read_value;
    end
  end

endmodule
