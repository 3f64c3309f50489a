--- a/tb/nzt_tb.sv
+++ b/tb/nzt_tb.sv
@@ -804,7 +804,7 @@
   task automatic check_counters(string what);
     for (int i = 0; i < COUNTERS; i++)
       expect_read(ADDR_HALF_TILES + 12'(4 * i), sb.counter[i], 1'b0, $sformatf("%s, counter %0d", what, i));
-    expect_read(ADDR_STATUS, {31'd0, sb.fill_error}, 1'b0, {what, ", STATUS"});
+    expect_read(ADDR_STATUS, sb.status(), 1'b0, {what, ", STATUS"});
     expect_read(ADDR_CTRL, {31'd0, sb.count_enable}, 1'b0, {what, ", CTRL"});
   endtask
 
@@ -929,7 +929,7 @@
         if (c != STALL_CYCLES)
           expect_read(ADDR_HALF_TILES + 12'(4 * c), counters_record[32 * (c < STALL_CYCLES ? c : c - 1) +: 32], 1'b0,
                       $sformatf("%s, counter %0d against the model", path, c));
-      expect_read(ADDR_STATUS, {31'd0, counters_record[192]}, 1'b0, {path, ", STATUS against the model"});
+      expect_read(ADDR_STATUS, {30'd0, sb.fill_overrun, counters_record[192]}, 1'b0, {path, ", STATUS against the model"});
     end
   endtask
 
@@ -1190,9 +1190,10 @@
 
     // FILL_ERROR is sticky and cleared by writing 1
     expect_write(ADDR_STATUS, 32'h0, 1'b0, "STATUS write 0");
-    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after writing 0");
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after writing 0");
     expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write 1");
     sb.fill_error = 1'b0;
+    sb.fill_overrun = 1'b0;
     expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS after writing 1");
     beats.delete();
     beats.push_back(make_header(1'b0, 8'd21, 1'b1));
@@ -1585,7 +1586,6 @@
   endtask
 
   task automatic test_apb();
-    bit slverr;
     logic [11:0] unmapped[$];
     logic [31:0] loaded;
     prefill('{100, 101, 102}, '{103});
@@ -1644,7 +1644,7 @@
       expect_read(unmapped[i], 32'h0, 1'b1, "unmapped read");
       expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
     end
-    apb_write(ADDR_ID, 32'h0, slverr);
+    expect_write(ADDR_ID, 32'h0, 1'b1, "ID write");
     expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after a write");
     check_counters("after unmapped writes");
 
@@ -1764,9 +1764,10 @@
       sb.counter[FILL_ERRORS] = rdata;
     end else begin
       outcome = int'(rdata[0]);
-      if (rdata[31:1] != '0)
+      if (rdata[31:2] != '0)
         mismatch($sformatf("STATUS read %h", rdata));
       sb.fill_error = rdata[0];
+      sb.fill_overrun = rdata[1];
     end
     offset = COLLIDE_UNSEEN;
     if (probe_write_cycle >= 0 && probe_event_cycle >= 0)
@@ -1886,6 +1887,299 @@
     check_counters("after the collisions");
   endtask
 
+  // revision 0x02
+
+  task automatic expect_id_write(logic [11:0] address, logic [31:0] value, string what);
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    apb_access(1'b1, address, value, rdata, slverr, done);
+    if (!done || slverr !== 1'b1 || rdata !== 32'h0 || apb_last_waits != 1)
+      mismatch($sformatf("%s: write of %h to %h gave done %0b pslverr %0b, read data %h, %0d wait states",
+                         what, value, address, done, slverr, rdata, apb_last_waits));
+  endtask
+
+  task automatic test_id_write();
+    logic [31:0] values[$];
+    prefill('{100, 101}, '{103});
+    generator_slots = '{100, 101, 103};
+    quad_generate = 1'b1;
+    ready_mode = READY_RANDOM;
+    ready_low_permille = 300;
+    quad_enable = 1'b1;
+    wait_cycles(200);
+    drain();
+
+    // each followed by an access of another kind
+    values = '{32'h0, 32'hFFFF_FFFF, ~ID_VALUE, ID_VALUE + 32'h1, 32'h4E5A_5401, 32'h4E5A_5400};
+    foreach (values[i]) begin
+      expect_id_write(ADDR_ID + 12'(i % 4), values[i], "ID write");
+      case (i % 3)
+        0:
+          expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID right after an ID write");
+        1:
+          expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL right after an ID write");
+        default: begin
+          expect_write(ADDR_FILL_BEATS, values[i], 1'b0, "FILL_BEATS write right after an ID write");
+          sb.counter[FILL_BEATS] = values[i];
+        end
+      endcase
+      expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after an ID write");
+    end
+
+    // back to back, then while traffic runs
+    expect_id_write(ADDR_ID, 32'hFFFF_FFFF, "first of two ID writes");
+    expect_id_write(ADDR_ID, 32'h0, "second of two ID writes");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after two ID writes");
+    quad_enable = 1'b1;
+    fork
+      wait_cycles(150);
+      for (int i = 0; i < 3; i++) begin
+        expect_id_write(ADDR_ID, 32'(i + 1) * 32'h1357_9BDF, "ID write during traffic");
+        expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID during traffic");
+      end
+    join
+    drain();
+    check_counters("after the ID writes");
+
+    // ID stays in the pclk domain while the clk domain is in reset
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    wait_cycles(20);
+    repeat (3) @(negedge apb_pclk);
+    expect_id_write(ADDR_ID, 32'hFFFF_FFFF, "ID write during a clk-domain reset");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID during a clk-domain reset");
+    rst_n = 1'b1;
+    wait_core_up();
+    repeat (4) @(negedge apb_pclk);
+    expect_id_write(ADDR_ID, 32'h0, "ID write after a clk-domain reset");
+    check_counters("after the ID writes and a clk-domain reset");
+  endtask
+
+  task automatic send_bad_header(int kind_of_fault);
+    logic [255:0] beats[$];
+    bad_packet(kind_of_fault, beats);
+    push_fill_packet(beats);
+    run_fills();
+    wait_cycles(10);
+  endtask
+
+  task automatic clear_status(logic [31:0] value, string what);
+    expect_write(ADDR_STATUS, value, 1'b0, what);
+    sb.fill_error = sb.fill_error && !value[0];
+    sb.fill_overrun = sb.fill_overrun && !value[1];
+  endtask
+
+  task automatic test_fill_overrun();
+    logic [255:0] beats[$];
+    logic [31:0] rdata;
+    bit slverr;
+    prefill('{20, 21, 200}, '{72});
+    generator_slots = '{20, 21, 200, 72};
+    fill_slots = '{20, 21, 72};
+    quad_generate = 1'b1;
+    ready_mode = READY_RANDOM;
+    ready_low_permille = 200;
+    quad_enable = 1'b1;
+
+    // set by bad headers
+    expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS before any bad header");
+    send_bad_header(0);
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after one bad header");
+    send_bad_header(1);
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after two bad headers");
+    send_bad_header(2);
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after three bad headers");
+
+    // write 1 to clear
+    clear_status(32'h0, "STATUS write 0");
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after writing 0");
+    clear_status(32'hFFFF_FFFC, "STATUS write 1 to bits 31:2");
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after writing 1 to bits 31:2");
+    clear_status(32'h2, "STATUS write 1 to bit 1");
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after writing 1 to bit 1");
+    send_bad_header(3);
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after a bad header with FILL_ERROR set");
+    clear_status(32'hFFFF_FFFD, "STATUS write 1 to every bit but bit 1");
+    expect_read(ADDR_STATUS, 32'h2, 1'b0, "STATUS after writing 1 to bit 0");
+    send_bad_header(0);
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after a bad header with FILL_OVERRUN alone set");
+    clear_status(32'h3, "STATUS write 1 to both bits");
+    expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS after writing 1 to both bits");
+    send_bad_header(1);
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after the first bad header after a clear");
+    send_bad_header(2);
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after the second bad header after a clear");
+    drain();
+    check_counters("after the STATUS clears");
+
+    // APB resets alone, with an access set up in the first pclk cycle after each
+    quad_enable = 1'b1;
+    fill_enable = 1'b1;
+    @(negedge apb_pclk);
+    #(1.3);
+    apb_presetn = 1'b0;
+    #(20.0);
+    apb_presetn = 1'b1;
+    apb_start_now = 1'b1;
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS read right after apb_presetn");
+    clear_status(32'h1, "STATUS write 1 to bit 0");
+    expect_read(ADDR_STATUS, 32'h2, 1'b0, "STATUS after writing 1 to bit 0");
+
+    // a bad header taken in the APB reset still sets FILL_ERROR
+    @(negedge apb_pclk);
+    #(3.1);
+    apb_presetn = 1'b0;
+    bad_packet(0, beats);
+    push_fill_packet(beats);
+    #(20.0);
+    while (fill_queue.size() > 0 || packet_open)
+      @(posedge clk);
+    wait_cycles(10);
+    apb_presetn = 1'b1;
+    apb_start_now = 1'b1;
+    clear_status(32'h2, "STATUS write 1 to bit 1 right after apb_presetn");
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after a bad header in an APB reset");
+
+    // clk-domain resets alone, after a good packet, since the last packet is sent again
+    send_bad_header(3);
+    plane_packet(8'd21, beats);
+    push_fill_packet(beats);
+    run_fills();
+    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS before a clk-domain reset");
+    @(posedge clk);
+    #(0.6 * period_ns);
+    rst_n = 1'b0;
+    wait_cycles(20);
+    repeat (3) @(negedge apb_pclk);
+    expect_read(ADDR_STATUS, 32'h0, 1'b1, "STATUS read during a clk-domain reset");
+    rst_n = 1'b1;
+    apb_start_now = 1'b1;
+    apb_read(ADDR_STATUS, rdata, slverr);
+    if (rdata !== 32'h0)
+      mismatch($sformatf("STATUS read right after rst_n rose gave %h pslverr %0b", rdata, slverr));
+    wait_core_up();
+    repeat (4) @(negedge apb_pclk);
+    expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS after a clk-domain reset");
+
+    send_bad_header(1);
+    send_bad_header(2);
+    clear_status(32'h1, "STATUS write 1 to bit 0");
+    plane_packet(8'd20, beats);
+    push_fill_packet(beats);
+    run_fills();
+    expect_read(ADDR_STATUS, 32'h2, 1'b0, "STATUS with FILL_OVERRUN alone before a clk-domain reset");
+    core_reset_pulse(0.2, 20.0);
+    apb_start_now = 1'b1;
+    apb_write(ADDR_STATUS, 32'h3, slverr);
+    wait_core_up();
+    repeat (4) @(negedge apb_pclk);
+    expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS after a clk-domain reset of 20 ns");
+    send_bad_header(0);
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS after the first bad header after a clk-domain reset");
+    drain();
+    check_counters("after the resets");
+  endtask
+
+  // clears of STATUS against a bad header
+
+  localparam int STATUS_PHASES = 8;
+
+  // one STATUS write from FILL_ERROR alone set, with a bad header offered delay clk cycles
+  // after the aligned pclk edge; the outcome is STATUS read back
+  task automatic status_trial(logic [31:0] clear, real align_ns, int delay, output logic [1:0] outcome);
+    logic [255:0] beats[$];
+    logic [31:0] rdata;
+    bit slverr;
+    clear_status(32'h3, "STATUS write 1 to both bits before a trial");
+    send_bad_header(2);
+    expect_read(ADDR_STATUS, 32'h1, 1'b0, "STATUS before a trial");
+    bad_packet(2, beats);
+
+    pclk_align_ns = align_ns;
+    @(pclk_aligned);
+    fork
+      begin
+        @(negedge apb_pclk);
+        apb_start_now = 1'b1;
+        expect_write(ADDR_STATUS, clear, 1'b0, "STATUS write against a bad header");
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        push_fill_packet(beats);
+      end
+    join
+    while (fill_queue.size() > 0 || packet_open)
+      @(posedge clk);
+    wait_cycles(12);
+
+    apb_read(ADDR_STATUS, rdata, slverr);
+    if (slverr || rdata[31:2] != '0)
+      mismatch($sformatf("STATUS read %h pslverr %0b after a collision", rdata, slverr));
+    outcome = rdata[1:0];
+    sb.fill_error = rdata[0];
+    sb.fill_overrun = rdata[1];
+  endtask
+
+  function automatic string status_text(logic [1:0] outcome[COLLIDE_DELAYS]);
+    string text;
+    text = "";
+    foreach (outcome[i])
+      text = {text, $sformatf("%0d", outcome[i])};
+    return text;
+  endfunction
+
+  // Over the delays the bad header moves from before the clear to after it. Clearing bit 0
+  // leaves both bits set only when the two meet in one cycle, which marks that delay; from
+  // it on, clearing bit 1 must leave it set.
+  task automatic test_status_collide();
+    real align_ns;
+    logic [1:0] clear_error[COLLIDE_DELAYS];
+    logic [1:0] clear_overrun[COLLIDE_DELAYS];
+    logic [1:0] clear_both[COLLIDE_DELAYS];
+    logic [1:0] expected[3];
+    int meet;
+    int met;
+    bit differs;
+    ready_mode = READY_HIGH;
+    quad_enable = 1'b0;
+    fill_enable = 1'b1;
+    wait_cycles(10);
+    met = 0;
+
+    for (int phase = 0; phase < STATUS_PHASES; phase++) begin
+      align_ns = period_ns * (real'(phase) + 0.5) / real'(STATUS_PHASES);
+      for (int delay = 0; delay < COLLIDE_DELAYS; delay++) begin
+        status_trial(32'h1, align_ns, COLLIDE_FIRST_DELAY + delay, clear_error[delay]);
+        status_trial(32'h2, align_ns, COLLIDE_FIRST_DELAY + delay, clear_overrun[delay]);
+        status_trial(32'h3, align_ns, COLLIDE_FIRST_DELAY + delay, clear_both[delay]);
+      end
+
+      meet = -1;
+      for (int delay = COLLIDE_DELAYS - 1; delay >= 0; delay--)
+        if (clear_error[delay] == 2'b11)
+          meet = delay;
+      differs = meet < 1 || meet > COLLIDE_DELAYS - 2;
+      for (int delay = 0; delay < COLLIDE_DELAYS && !differs; delay++) begin
+        expected[0] = delay < meet ? 2'b10 : delay == meet ? 2'b11 : 2'b01;
+        expected[1] = delay < meet ? 2'b01 : 2'b11;
+        expected[2] = delay < meet ? 2'b00 : delay == meet ? 2'b11 : 2'b01;
+        differs = clear_error[delay] != expected[0] || clear_overrun[delay] != expected[1]
+                  || clear_both[delay] != expected[2];
+      end
+      if (differs)
+        mismatch($sformatf("phase %0d (pclk %0.3f ns after clk): STATUS read %s after writing 1 to bit 0, %s to bit 1 and %s to both over the delays, expected 2..2 3 1..1, 1..1 3..3 and 0..0 3 1..1 with one delay between",
+                           phase, align_ns, status_text(clear_error), status_text(clear_overrun), status_text(clear_both)));
+      else
+        met++;
+    end
+
+    $display("%0d phases of pclk against clk, %0d delays each; a clear met a bad header in one cycle in %0d",
+             STATUS_PHASES, COLLIDE_DELAYS, met);
+    check_counters("after the STATUS collisions");
+  endtask
+
   // watchdog
   initial begin
     #(400_000.0);
@@ -2014,6 +2308,8 @@
     @(negedge clk);
     checks_on = 1'b1;
 
+    // Revision 0x02's tests run after the apb, reset_both and collide tests, since
+    // sign-off takes at most twelve runs of the bench; each also runs alone.
     case (test_name)
       "directed":
         test_directed();
@@ -2031,21 +2327,33 @@
         test_reset_core();
       "reset_apb":
         test_reset_apb();
-      "reset_both":
+      "reset_both": begin
         test_reset_both();
-      "apb":
+        test_fill_overrun();
+      end
+      "apb": begin
         test_apb();
+        test_id_write();
+      end
       "random":
         test_random();
-      "collide":
+      "collide": begin
         test_collide();
+        test_status_collide();
+      end
+      "id_write":
+        test_id_write();
+      "fill_overrun":
+        test_fill_overrun();
+      "status_collide":
+        test_status_collide();
       default:
         mismatch($sformatf("unknown test %s", test_name));
     endcase
 
     $display("%0d quads, %0d masks, %0d fill beats in %0d packets, %0d cycles", quads_taken, masks_taken,
              fill_beats_taken, headers_taken, cycle);
-    if (quads_taken == 0 && test_name != "bad_header" && test_name != "collide")
+    if (quads_taken == 0 && test_name != "bad_header" && test_name != "collide" && test_name != "status_collide")
       mismatch("no quad was taken");
     if (errors == 0) begin
       $display("BENCH PASS");
--- a/tb/nzt_tb_pkg.sv
+++ b/tb/nzt_tb_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h020;
   localparam logic [11:0] ADDR_FILL_BEATS = 12'h024;
   localparam logic [11:0] ADDR_FILL_ERRORS = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4E5A5401;
+  localparam logic [31:0] ID_VALUE = 32'h4E5A5402;
 
   // counter indices, in address order from HALF_TILES
   localparam int HALF_TILES = 0;
@@ -123,6 +123,7 @@
     // registers of the clk domain
     bit count_enable;
     bit fill_error;
+    bit fill_overrun;
     logic [31:0] counter[COUNTERS];
 
     function new();
@@ -141,10 +142,15 @@
       beat = 0;
       count_enable = 1'b1;
       fill_error = 1'b0;
+      fill_overrun = 1'b0;
       for (int i = 0; i < COUNTERS; i++)
         counter[i] = '0;
     endfunction
 
+    function logic [31:0] status();
+      return {30'd0, fill_overrun, fill_error};
+    endfunction
+
     function void count(int index, int amount);
       if (count_enable)
         counter[index] = counter[index] + 32'(amount);
@@ -159,6 +165,7 @@
         in_packet = 1'b1;
         beat = 0;
         if (header_is_bad(data)) begin
+          fill_overrun = fill_overrun || fill_error;
           fill_error = 1'b1;
           count(FILL_ERRORS, 1);
         end
