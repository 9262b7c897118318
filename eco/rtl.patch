diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index ee8c4a0..190be97 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -20,6 +20,7 @@ module config_regs (
     localparam logic [7:0] ADDRESS_DWELL_LENGTH = 8'h02;
     localparam logic [7:0] ADDRESS_LAMBDA       = 8'h03;
     localparam logic [7:0] ADDRESS_DELTA        = 8'h04;
+    localparam logic [7:0] ADDRESS_RESTART      = 8'h08;
 
     // ------------------------------------------------------------------
     // PENDING REGISTERS
@@ -121,6 +122,7 @@ module config_regs (
     logic [15:0] active_lambda;
     logic [5:0]  pulses_left;
     logic        dwell_start;
+    logic        restart;        // dwell_restart written with bit 0 set
     logic        active_clk;
     logic        pulse_clk;
 
@@ -128,6 +130,9 @@ module config_regs (
     assign next_pulse_last = (pulses_left == 6'd1);
     assign pulse_last      = dwell_start;
 
+    // Bits 31:1 of the value are not decoded, so that the change stays within a few spare gates
+    assign restart = write_valid & (write_address == ADDRESS_RESTART) & write_value[0];
+
     clock_gate u_active_gate (
         .clk         (clk),
         .enable      (pulse_start & dwell_start),
@@ -200,9 +205,11 @@ module config_regs (
         end
     end
 
+    // A restart clears the pulse count, so that the next header is taken as pulse 0. It also
+    // clocks pulse_first and partial, which nothing reads again before that header loads them.
     clock_gate u_pulse_gate (
         .clk         (clk),
-        .enable      (pulse_start),
+        .enable      (pulse_start | restart),
         .test_enable (scan_en),
         .gated_clk   (pulse_clk)
     );
@@ -212,7 +219,11 @@ module config_regs (
             pulses_left <= 6'd0;
             pulse_first <= 1'b1;
         end else begin
-            pulses_left <= dwell_start ? pending_last_pulse : pulses_left - 6'd1;
+            if (restart) begin
+                pulses_left <= 6'd0;
+            end else begin
+                pulses_left <= dwell_start ? pending_last_pulse : pulses_left - 6'd1;
+            end
             pulse_first <= dwell_start;
         end
     end
