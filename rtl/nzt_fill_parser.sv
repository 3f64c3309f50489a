module nzt_fill_parser
  import nzt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  fill_valid,
  input  logic                  fill_ready,
  input  logic [FILL_WIDTH-1:0] fill_data,
  output logic                  packet_open_next,
  output logic                  packet_end,
  output logic [3:0]            plane_write,
  output logic [2:0]            raw_write,
  output logic [7:0]            write_slot,
  output logic                  write_half,
  output logic [3:0][127:0]     plane_wdata,
  output logic [255:0]          raw_wdata,
  output logic                  ev_fill_beat,
  output logic                  ev_fill_error
);

  logic                  taken;
  logic                  header_expected_q;
  logic                  kind_q;
  logic [1:0]            beat_q;
  logic                  last_beat;
  logic                  clk_control;
  logic                  clk_data;
  logic                  stage_valid_q;
  logic                  stage_granted_q;
  logic                  stage_header_q;
  logic                  stage_kind_q;
  logic [1:0]            stage_beat_q;
  logic [FILL_WIDTH-1:0] stage_data_q;
  logic                  stage_beat;
  logic                  header_bad;
  logic                  header_leaves;
  logic                  packet_bad_q;
  logic                  write_enable;
  logic                  taken_q;

  // framing of the beats as they are taken
  assign taken = fill_valid & fill_ready;
  assign last_beat = (beat_q == (kind_q ? 2'd2 : 2'd1));
  assign packet_end = taken & ~header_expected_q & last_beat;
  assign packet_open_next = taken ? (header_expected_q | ~last_beat) : ~header_expected_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      header_expected_q <= 1'b1;
      kind_q <= 1'b0;
      beat_q <= 2'd0;
    end else if (taken) begin
      if (header_expected_q) begin
        header_expected_q <= 1'b0;
        kind_q <= fill_data[0];
        beat_q <= 2'd0;
      end else if (last_beat) begin
        header_expected_q <= 1'b1;
      end else begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  // stage I
  // reset opens this gate, so a beat frozen in stage I is dropped at the first reset edge
  nzt_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (~stall | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  nzt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (~stall & fill_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_control) begin
    stage_valid_q <= fill_valid;
  end

  always_ff @(posedge clk_control) begin
    if (!rst_core_n) begin
      stage_granted_q <= 1'b0;
    end else begin
      stage_granted_q <= fill_ready;
    end
  end

  always_ff @(posedge clk_data) begin
    stage_data_q <= fill_data;
    stage_header_q <= header_expected_q;
    stage_kind_q <= kind_q;
    stage_beat_q <= beat_q;
  end

  assign stage_beat = stage_valid_q & stage_granted_q;

  // header check and packet target, taken as the header leaves stage I
  assign header_bad = (|stage_data_q[FILL_WIDTH-1:10])
                    | (~stage_data_q[0] & stage_data_q[9])
                    | (stage_data_q[0] & stage_data_q[8]);
  assign header_leaves = ~stall & stage_beat & stage_header_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      packet_bad_q <= 1'b0;
    end else if (header_leaves) begin
      packet_bad_q <= header_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (header_leaves) begin
      write_slot <= stage_data_q[8:1];
      write_half <= stage_data_q[9];
    end
  end

  // data beats write as they leave stage I
  assign write_enable = rst_core_n & ~stall & stage_beat & ~stage_header_q & ~packet_bad_q;

  assign plane_write[0] = write_enable & ~stage_kind_q & (stage_beat_q == 2'd0);
  assign plane_write[1] = write_enable & ~stage_kind_q & (stage_beat_q == 2'd0);
  assign plane_write[2] = write_enable & ~stage_kind_q & (stage_beat_q == 2'd1);
  assign plane_write[3] = write_enable & (stage_kind_q | (stage_beat_q == 2'd1));

  assign raw_write[0] = write_enable & stage_kind_q & (stage_beat_q == 2'd0);
  assign raw_write[1] = write_enable & stage_kind_q & (stage_beat_q == 2'd1);
  assign raw_write[2] = write_enable & stage_kind_q & (stage_beat_q == 2'd2);

  // a raw beat writes macro 3 with only the format bit set; a plane beat clears it
  assign plane_wdata[0] = stage_data_q[127:0];
  assign plane_wdata[1] = stage_data_q[255:128];
  assign plane_wdata[2] = stage_data_q[127:0];
  assign plane_wdata[3][95:0] = stage_kind_q ? 96'd0 : stage_data_q[223:128];
  assign plane_wdata[3][96] = stage_kind_q;
  assign plane_wdata[3][127:97] = 31'd0;

  assign raw_wdata = stage_data_q;

  // events
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= taken;
    end
  end

  assign ev_fill_beat = taken_q;
  assign ev_fill_error = taken_q & stage_header_q & header_bad;

endmodule
