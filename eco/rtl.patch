--- a/rtl/nzt_apb_port.sv
+++ b/rtl/nzt_apb_port.sv
@@ -57,8 +57,8 @@
   assign launch = access && core_hit && core_ready && !ack;
   assign finish = rst_apb_n && req && ack;
   assign done = (access && !core_hit) || (access && !core_ready) || finish;
-  assign error = (access && !core_hit && !id_hit) || (access && core_hit && !core_ready) ||
-                 (finish && ack_error);
+  assign error = (access && !core_hit && !id_hit) || (access && id_hit && apb_pwrite) ||
+                 (access && core_hit && !core_ready) || (finish && ack_error);
 
   always_ff @(posedge apb_pclk) begin
     if (!rst_apb_n) begin
--- a/rtl/nzt_reg_file.sv
+++ b/rtl/nzt_reg_file.sv
@@ -55,6 +55,7 @@
 
   logic                      count_enable_q;
   logic                      fill_error_status_q;
+  logic                      fill_overrun_status_q;
   logic                      ctrl_write;
   logic                      status_write;
   logic [COUNTERS-1:0]       counter_write;
@@ -164,6 +165,17 @@
     end
   end
 
+  // a bad header while FILL_ERROR is still set; set wins over clear as for bit 0
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      fill_overrun_status_q <= 1'b0;
+    end else if (single_second_q[3] && fill_error_status_q) begin
+      fill_overrun_status_q <= 1'b1;
+    end else if (status_write && wdata_q[1]) begin
+      fill_overrun_status_q <= 1'b0;
+    end
+  end
+
   // counters
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     always_ff @(posedge clk) begin
@@ -184,7 +196,7 @@
     read_value = '0;
     case (index_q)
       CTRL_INDEX: read_value[0] = count_enable_q;
-      STATUS_INDEX: read_value[0] = fill_error_status_q;
+      STATUS_INDEX: read_value[1:0] = {fill_overrun_status_q, fill_error_status_q};
       4'd4: read_value = counter_q[HALF_TILES];
       4'd5: read_value = counter_q[PIXELS_PASSED];
       4'd6: read_value = counter_q[IDENTITY_PASSES];
--- a/rtl/nzt_revision.sv
+++ b/rtl/nzt_revision.sv
@@ -3,8 +3,9 @@
 );
 
   // one tie cell a bit, so that a metal-only change can set a new revision
-  TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[0]));
-  TIELOx1_ASAP7_75t_L u_bit1 (.L(revision[1]));
+  // revision 0x02: the ties of bits 0 and 1 trade nets
+  TIEHIx1_ASAP7_75t_L u_bit0 (.H(revision[1]));
+  TIELOx1_ASAP7_75t_L u_bit1 (.L(revision[0]));
   TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
   TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));
   TIELOx1_ASAP7_75t_L u_bit4 (.L(revision[4]));
