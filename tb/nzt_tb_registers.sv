`timescale 1ns / 1ps

module nzt_tb_registers;

  import nzt_tb_pkg::*;

  localparam int WIDTH = 272;
  localparam int TYPE_LSB = 264;
  localparam int RECORDS = 8192;
  localparam int TYPE_END = 0;
  localparam int TYPE_FILL = 1;
  localparam int TYPE_ACCESS = 4;
  localparam int TYPE_CORE_RESET = 5;
  localparam int TYPE_APB_RESET = 6;
  localparam int TYPE_COLLIDE = 7;
  localparam int TYPE_SWEEP_END = 8;

  localparam int MAX_DELAYS = 16;
  localparam int MAX_CASES = 16;
  localparam int SETTLE_CYCLES = 12;

  logic clk;
  logic rst_n;
  logic quad_valid;
  logic quad_ready;
  logic [919:0] quad_data;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic pm_valid;
  logic pm_ready;
  logic [39:0] pm_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  nzt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .pm_valid(pm_valid),
    .pm_ready(pm_ready),
    .pm_data(pm_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The macros' pins are watched because a write outside a fill beat is overwritten by the
  // packet's own beat before any quad can read the row, so the ports never show it.
  nzt_sram_writes u_sram_writes (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .plane_ce({dut.u_plane_store.g_macro[3].u_sram.u_ram.ce_in, dut.u_plane_store.g_macro[2].u_sram.u_ram.ce_in,
               dut.u_plane_store.g_macro[1].u_sram.u_ram.ce_in, dut.u_plane_store.g_macro[0].u_sram.u_ram.ce_in}),
    .plane_we({dut.u_plane_store.g_macro[3].u_sram.u_ram.we_in, dut.u_plane_store.g_macro[2].u_sram.u_ram.we_in,
               dut.u_plane_store.g_macro[1].u_sram.u_ram.we_in, dut.u_plane_store.g_macro[0].u_sram.u_ram.we_in}),
    .plane_addr({dut.u_plane_store.g_macro[3].u_sram.u_ram.addr_in, dut.u_plane_store.g_macro[2].u_sram.u_ram.addr_in,
                 dut.u_plane_store.g_macro[1].u_sram.u_ram.addr_in, dut.u_plane_store.g_macro[0].u_sram.u_ram.addr_in}),
    .plane_wdata({dut.u_plane_store.g_macro[3].u_sram.u_ram.wd_in, dut.u_plane_store.g_macro[2].u_sram.u_ram.wd_in,
                  dut.u_plane_store.g_macro[1].u_sram.u_ram.wd_in, dut.u_plane_store.g_macro[0].u_sram.u_ram.wd_in}),
    .raw_ce({dut.u_raw_store.g_macro[2].u_sram.u_ram.ce_in, dut.u_raw_store.g_macro[1].u_sram.u_ram.ce_in,
             dut.u_raw_store.g_macro[0].u_sram.u_ram.ce_in}),
    .raw_we({dut.u_raw_store.g_macro[2].u_sram.u_ram.we_in, dut.u_raw_store.g_macro[1].u_sram.u_ram.we_in,
             dut.u_raw_store.g_macro[0].u_sram.u_ram.we_in}),
    .raw_addr({dut.u_raw_store.g_macro[2].u_sram.u_ram.addr_in, dut.u_raw_store.g_macro[1].u_sram.u_ram.addr_in,
               dut.u_raw_store.g_macro[0].u_sram.u_ram.addr_in}),
    .raw_wdata({dut.u_raw_store.g_macro[2].u_sram.u_ram.wd_in, dut.u_raw_store.g_macro[1].u_sram.u_ram.wd_in,
                dut.u_raw_store.g_macro[0].u_sram.u_ram.wd_in})
  );

  string vectors;
  int unsigned seed;
  real period_ns;
  int errors;

  task automatic mismatch(string text);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    if (errors <= 40)
      $error("%s", text);
  endtask

  // xorshift, one draw to a statement, so that both simulators see the same stream
  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random_word();
    return value;
  endfunction

  // clocks
  initial begin
    real high_ns;
    clk = 1'b0;
    period_ns = 0.88889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // a collision asks for the next rising pclk edge a set time after a clk edge, by
  // stretching one low phase
  real pclk_align_ns;
  event pclk_aligned;

  initial begin
    real offset_ns;
    apb_pclk = 1'b0;
    pclk_align_ns = -1.0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    offset_ns = 0.29 + 0.571 * real'(seed % 8);
    #(offset_ns);
    forever begin
      #2.5 apb_pclk = ~apb_pclk;
      if (!apb_pclk && pclk_align_ns >= 0.0) begin
        #2.5;
        @(posedge clk);
        #(pclk_align_ns);
        pclk_align_ns = -1.0;
        apb_pclk = 1'b1;
        -> pclk_aligned;
      end
    end
  end

  // fill source: beats in order, with idle cycles of random data between them
  int fill_gap_max;
  longint last_take_time;
  int beats_sent;

  task automatic send_beat(logic [255:0] data, int gap);
    repeat (gap) begin
      @(negedge clk);
      fill_valid = 1'b0;
      fill_data = random_wide();
    end
    @(negedge clk);
    fill_valid = 1'b1;
    fill_data = data;
    while (!fill_ready)
      @(negedge clk);
    @(posedge clk);
    #(0.01);
    fill_valid = 1'b0;
    fill_data = random_wide();
    beats_sent++;
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // apb master, at falling pclk edges
  bit apb_start_now;
  int apb_waits;
  int accesses;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr);
    rdata = '0;
    slverr = 1'b0;
    if (!apb_start_now)
      @(negedge apb_pclk);
    apb_start_now = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    while (!apb_pready && apb_waits <= 400) begin
      apb_waits++;
      @(negedge apb_pclk);
    end
    if (apb_waits > 400)
      mismatch($sformatf("access to %h never completed", address));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    accesses++;
  endtask

  bit access_after_reset;
  int waits_after_reset[10];

  task automatic check_access(int index, logic [WIDTH-1:0] record);
    logic [31:0] rdata;
    bit slverr;
    bit write;
    logic [11:0] address;
    bit after_reset;
    write = record[80];
    address = record[75:64];
    after_reset = access_after_reset;
    access_after_reset = 1'b0;
    if (!after_reset)
      settle();
    apb_access(write, address, record[31:0], rdata, slverr);
    if (rdata !== record[63:32] || slverr !== record[84])
      mismatch($sformatf("record %0d: %s of %h gave %h pslverr %0b, the model %h pslverr %0b", index,
                         write ? "write" : "read", address, rdata, slverr, record[63:32], record[84]));
    if (apb_waits < 1)
      mismatch($sformatf("record %0d: access to %h completed without a wait state", index, address));

    // an access set up while the domain is still in reset waits until it leaves, for at
    // most the four edges of the reset synchronizer
    if (address[11:2] == ADDR_ID[11:2] && write && (after_reset ? apb_waits > 5 : apb_waits != 1))
      mismatch($sformatf("record %0d: write to ID took %0d wait states%s", index, apb_waits,
                         after_reset ? " after an APB reset" : ""));
    if (after_reset)
      waits_after_reset[apb_waits > 9 ? 9 : apb_waits]++;
  endtask

  // resets at their minimum length, at a random phase
  task automatic core_reset();
    settle();
    @(posedge clk);
    #(period_ns * real'(random_below(8)) / 8.0);
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (4) @(negedge apb_pclk);
  endtask

  task automatic apb_reset();
    settle();
    @(negedge apb_pclk);
    #(0.1 + 0.6 * real'(random_below(8)));
    apb_presetn = 1'b0;
    #(20.0);
    apb_presetn = 1'b1;
    // the next access either starts in the first pclk cycle after the rise, while the domain
    // is still in reset, or after it has left
    access_after_reset = random_below(2) == 0;
    if (!access_after_reset)
      repeat (6) @(negedge apb_pclk);
  endtask

  // collisions: outcome[case][delay] against the model's three orders
  logic [1:0] outcome[MAX_CASES][MAX_DELAYS];
  logic [1:0] header_first[MAX_CASES];
  logic [1:0] same_cycle[MAX_CASES];
  logic [1:0] write_first[MAX_CASES];
  int sweeps;

  // the header is offered this many clk cycles after the aligned pclk edge, plus the delay index
  int first_delay;

  task automatic collide(int index, logic [WIDTH-1:0] record, logic [255:0] beats[$]);
    logic [31:0] rdata;
    bit slverr;
    int delay;
    int case_index;
    real align_ns;
    delay = int'(record[47:40]);
    case_index = int'(record[71:64]);
    header_first[case_index] = record[33:32];
    same_cycle[case_index] = record[35:34];
    write_first[case_index] = record[37:36];
    align_ns = period_ns * (real'(record[55:48]) + 0.5) / 32.0;
    settle();

    pclk_align_ns = align_ns;
    @(pclk_aligned);
    fork
      begin
        @(negedge apb_pclk);
        apb_start_now = 1'b1;
        apb_access(1'b1, ADDR_STATUS, record[31:0], rdata, slverr);
        if (slverr)
          mismatch($sformatf("record %0d: STATUS write against a bad header failed", index));
      end
      begin
        repeat (first_delay + delay) @(posedge clk);
        foreach (beats[i])
          send_beat(beats[i], 0);
      end
    join
    settle();

    apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr);
    if (slverr || rdata[31:2] != '0)
      mismatch($sformatf("record %0d: STATUS read %h pslverr %0b after a collision", index, rdata, slverr));
    outcome[case_index][delay] = rdata[1:0];
  endtask

  // Every case of a sweep shares one phase, so the header meets the write at the same delay
  // in all of them: before it each case reads as header first, at it as the same cycle and
  // after it as write first. Exactly one such delay must fit, with a delay on either side.
  task automatic sweep_end(logic [WIDTH-1:0] record);
    int delays;
    int cases;
    int fits;
    int meet;
    bit fit;
    logic [1:0] expected;
    string text;
    delays = int'(record[15:8]);
    cases = int'(record[23:16]);
    fits = 0;
    meet = -1;
    for (int candidate = 0; candidate < delays; candidate++) begin
      fit = 1'b1;
      for (int c = 0; c < cases; c++)
        for (int d = 0; d < delays; d++) begin
          expected = d < candidate ? header_first[c] : d == candidate ? same_cycle[c] : write_first[c];
          if (outcome[c][d] !== expected)
            fit = 1'b0;
        end
      if (fit) begin
        fits++;
        meet = candidate;
      end
    end
    if (fits != 1 || meet < 1 || meet > delays - 2) begin
      for (int c = 0; c < cases; c++) begin
        text = "";
        for (int d = 0; d < delays; d++)
          text = {text, $sformatf("%0d", outcome[c][d])};
        $display("sweep %0d case %0d: STATUS %s over the delays, the model %0d %0d %0d", record[7:0], c, text,
                 header_first[c], same_cycle[c], write_first[c]);
      end
      mismatch($sformatf("sweep %0d: %0d delays fit the model's orders (meet %0d)", record[7:0], fits, meet));
    end else begin
      $display("sweep %0d: %0d cases met the bad header in one cycle at delay %0d of %0d", record[7:0], cases, meet,
               delays);
    end
    sweeps++;
  endtask

  logic [WIDTH-1:0] records[RECORDS];

  initial begin
    #(2_000_000.0);
    mismatch("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    logic [255:0] beats[$];
    logic [255:0] packet_header;
    int index;
    int kind;
    int collisions;
    errors = 0;
    accesses = 0;
    beats_sent = 0;
    collisions = 0;
    sweeps = 0;
    rng_state = 32'h3C6E_F372;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    pm_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_start_now = 1'b0;
    access_after_reset = 1'b0;
    fill_gap_max = 3;
    void'($value$plusargs("fill_gap_max=%d", fill_gap_max));
    first_delay = 7;
    void'($value$plusargs("first_delay=%d", first_delay));
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tests/registers/registers_1.hex";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("vectors %s, seed %0d, clk period %0.5f ns", vectors, seed, period_ns);

    records[0] = '0;
    $readmemh(vectors, records);
    if (int'(records[0][WIDTH-1:TYPE_LSB]) == TYPE_END)
      mismatch($sformatf("no records read from %s", vectors));

    #(30.0);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge clk);
    repeat (6) @(negedge apb_pclk);

    index = 0;
    while (index < RECORDS) begin
      kind = int'(records[index][WIDTH-1:TYPE_LSB]);
      if (kind == TYPE_END)
        break;
      if (kind != TYPE_ACCESS)
        access_after_reset = 1'b0;
      case (kind)
        TYPE_FILL:
          send_beat(records[index][255:0], random_below(fill_gap_max + 1));
        TYPE_ACCESS:
          check_access(index, records[index]);
        TYPE_CORE_RESET:
          core_reset();
        TYPE_APB_RESET:
          apb_reset();
        TYPE_COLLIDE: begin
          packet_header = records[index + 1][255:0];
          beats.delete();
          for (int i = 0; i <= packet_beats(packet_header); i++)
            beats.push_back(records[index + 1 + i][255:0]);
          collide(index, records[index], beats);
          collisions++;
          index += packet_beats(packet_header) + 1;
        end
        TYPE_SWEEP_END:
          sweep_end(records[index]);
        default:
          mismatch($sformatf("record %0d: unknown type %0d", index, kind));
      endcase
      index++;
    end
    if (index >= RECORDS)
      mismatch("no end record");
    settle();

    if (u_sram_writes.mismatches != 0)
      mismatch($sformatf("%0d SRAM writes differ from the fill beats", u_sram_writes.mismatches));
    if (u_sram_writes.pending() != 0)
      mismatch($sformatf("%0d SRAM writes owed by fill beats never came", u_sram_writes.pending()));
    foreach (waits_after_reset[i])
      if (waits_after_reset[i] != 0)
        $display("accesses right after an APB reset with %0d wait states: %0d", i, waits_after_reset[i]);
    $display("%0d records: %0d accesses, %0d fill beats, %0d collisions in %0d sweeps; %0d SRAM writes checked",
             index, accesses, beats_sent, collisions, sweeps, u_sram_writes.writes_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, the first 40 reported", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
