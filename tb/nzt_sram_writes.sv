module nzt_sram_writes
  import nzt_tb_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   fill_valid,
  input logic                   fill_ready,
  input logic [255:0]           fill_data,
  input logic [3:0]             plane_ce,
  input logic [3:0]             plane_we,
  input logic [3:0][7:0]        plane_addr,
  input logic [3:0][127:0]      plane_wdata,
  input logic [2:0]             raw_ce,
  input logic [2:0]             raw_we,
  input logic [2:0][7:0]        raw_addr,
  input logic [2:0][255:0]      raw_wdata
);

  typedef struct packed {
    logic [7:0]   row;
    logic [255:0] data;
  } write_t;

  // expected writes of each macro, in the order of the beats that make them
  write_t plane_queue_0[$];
  write_t plane_queue_1[$];
  write_t plane_queue_2[$];
  write_t plane_queue_3[$];
  write_t raw_queue_0[$];
  write_t raw_queue_1[$];
  write_t raw_queue_2[$];

  bit in_packet;
  logic [255:0] header;
  int beat;

  int writes_seen;
  int mismatches;

  initial begin
    in_packet = 1'b0;
    header = '0;
    beat = 0;
    writes_seen = 0;
    mismatches = 0;
  end

  function automatic void report(string text);
    mismatches++;
    if (mismatches <= 20)
      $error("sram writes: %s", text);
  endfunction

  function automatic int pending();
    return plane_queue_0.size() + plane_queue_1.size() + plane_queue_2.size() + plane_queue_3.size()
           + raw_queue_0.size() + raw_queue_1.size() + raw_queue_2.size();
  endfunction

  function automatic write_t make_write(logic [7:0] row, logic [255:0] data);
    write_t item;
    item.row = row;
    item.data = data;
    return item;
  endfunction

  // the stores' rows that a data beat of a good header writes
  function automatic void expect_beat(logic [255:0] data);
    logic [7:0] slot;
    logic [255:0] word;
    slot = header[8:1];
    if (!header[0]) begin
      if (beat == 0) begin
        plane_queue_0.push_back(make_write(slot, {128'd0, data[127:0]}));
        plane_queue_1.push_back(make_write(slot, {128'd0, data[255:128]}));
      end else begin
        word = {160'd0, data[223:128]};
        plane_queue_2.push_back(make_write(slot, {128'd0, data[127:0]}));
        plane_queue_3.push_back(make_write(slot, word));
      end
    end else begin
      word = '0;
      word[FORMAT_BIT - 384] = 1'b1;
      plane_queue_3.push_back(make_write(slot, word));
      case (beat)
        0: raw_queue_0.push_back(make_write({slot[6:0], header[9]}, data));
        1: raw_queue_1.push_back(make_write({slot[6:0], header[9]}, data));
        default: raw_queue_2.push_back(make_write({slot[6:0], header[9]}, data));
      endcase
    end
  endfunction

  function automatic void take(logic [255:0] data);
    if (!in_packet) begin
      header = data;
      in_packet = 1'b1;
      beat = 0;
      return;
    end
    if (!header_is_bad(header))
      expect_beat(data);
    beat++;
    if (beat == packet_beats(header))
      in_packet = 1'b0;
  endfunction

  function automatic void observe(input string name, ref write_t queue[$], input logic [7:0] row, input logic [255:0] data);
    write_t item;
    writes_seen++;
    if (queue.size() == 0) begin
      report($sformatf("%s written at row %0d with no fill beat to write (data %h)", name, row, data));
      return;
    end
    item = queue.pop_front();
    if (item.row !== row || item.data !== data)
      report($sformatf("%s written at row %0d with %h, the next beat writes row %0d with %h",
                       name, row, data, item.row, item.data));
  endfunction

  // pins before the edge, then the beat that the edge takes
  always @(posedge clk) begin
    if (plane_ce[0] && plane_we[0])
      observe("plane macro 0", plane_queue_0, plane_addr[0], {128'd0, plane_wdata[0]});
    if (plane_ce[1] && plane_we[1])
      observe("plane macro 1", plane_queue_1, plane_addr[1], {128'd0, plane_wdata[1]});
    if (plane_ce[2] && plane_we[2])
      observe("plane macro 2", plane_queue_2, plane_addr[2], {128'd0, plane_wdata[2]});
    if (plane_ce[3] && plane_we[3])
      observe("plane macro 3", plane_queue_3, plane_addr[3], {128'd0, plane_wdata[3]});
    if (raw_ce[0] && raw_we[0])
      observe("raw macro 0", raw_queue_0, raw_addr[0], raw_wdata[0]);
    if (raw_ce[1] && raw_we[1])
      observe("raw macro 1", raw_queue_1, raw_addr[1], raw_wdata[1]);
    if (raw_ce[2] && raw_we[2])
      observe("raw macro 2", raw_queue_2, raw_addr[2], raw_wdata[2]);
    if (fill_valid && fill_ready)
      take(fill_data);
  end

  // A beat still in stage I when the clk domain enters reset is dropped, so writes still owed
  // when rst_n rises are forgotten. The domain has then been in reset for most of the pulse.
  always @(posedge rst_n) begin
    plane_queue_0.delete();
    plane_queue_1.delete();
    plane_queue_2.delete();
    plane_queue_3.delete();
    raw_queue_0.delete();
    raw_queue_1.delete();
    raw_queue_2.delete();
    in_packet = 1'b0;
  end

  final
    $display("sram writes: %0d seen, %0d mismatches, %0d still owed", writes_seen, mismatches, pending());

endmodule
