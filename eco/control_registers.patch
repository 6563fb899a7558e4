Revision 2 register map: a write of any value clears a statistics counter, and ID reads 0x43414C32

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -57,7 +57,7 @@ module control_registers #(
 );
 
   localparam int ELEMENTS = 4 * LANES;
-  localparam logic [31:0] BLOCK_ID = 32'h4341_4C31;
+  localparam logic [31:0] BLOCK_ID = 32'h4341_4C32;
 
   // Register offsets, as word indices of the low page
   localparam logic [5:0] WORD_ID = 6'h00;
@@ -237,15 +237,12 @@ module control_registers #(
         end
         WORD_MEASURED_COUNT: begin
           read_value[15:0] = measured_count;
-          read_only = 1'b1;
         end
         WORD_CANCELLED_COUNT: begin
           read_value[15:0] = cancelled_count;
-          read_only = 1'b1;
         end
         WORD_SWEEP_COUNT: begin
           read_value[15:0] = sweep_count;
-          read_only = 1'b1;
         end
         WORD_WIN_REQUEST: begin
           refused = win_pending || window_refused_q;
@@ -317,9 +314,23 @@ module control_registers #(
     .gated_clk   (window_clk)
   );
 
+  // Counter clears
+  // The counters' gate opens for a clear as well, which mostly comes in a cycle
+  // without an increment.
+  logic count_write;
+  logic measured_clear;
+  logic cancelled_clear;
+  logic sweep_clear;
+
+  assign count_write = state == READY && access_valid && reg_write && !access_error && low_page;
+  assign measured_clear = count_write && word == WORD_MEASURED_COUNT;
+  assign cancelled_clear = count_write && word == WORD_CANCELLED_COUNT;
+  assign sweep_clear = count_write && word == WORD_SWEEP_COUNT;
+
   clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (!rst_n || stat_measured_pulse || stat_cancelled_pulse || stat_sweep_pulse),
+    .enable      (!rst_n || stat_measured_pulse || stat_cancelled_pulse || stat_sweep_pulse
+                  || measured_clear || cancelled_clear || sweep_clear),
     .test_enable (test_enable),
     .gated_clk   (count_clk)
   );
@@ -513,19 +524,26 @@ module control_registers #(
   end
 
   // Statistics counters
+  // A clear wins over an increment of the same counter in the same cycle.
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       measured_count <= '0;
       cancelled_count <= '0;
       sweep_count <= '0;
     end else begin
-      if (stat_measured_pulse) begin
+      if (measured_clear) begin
+        measured_count <= '0;
+      end else if (stat_measured_pulse) begin
         measured_count <= measured_count + 16'd1;
       end
-      if (stat_cancelled_pulse) begin
+      if (cancelled_clear) begin
+        cancelled_count <= '0;
+      end else if (stat_cancelled_pulse) begin
         cancelled_count <= cancelled_count + 16'd1;
       end
-      if (stat_sweep_pulse) begin
+      if (sweep_clear) begin
+        sweep_count <= '0;
+      end else if (stat_sweep_pulse) begin
         sweep_count <= sweep_count + 16'd1;
       end
     end
