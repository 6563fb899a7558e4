--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -61,7 +61,7 @@
   // revision is stated here only, and read from the cells of revision_id,
   // which a metal-only change can set to another value.
   localparam logic [23:0] BLOCK_NAME = 24'h43_414C;
-  localparam logic [7:0] REVISION = 8'h32;
+  localparam logic [7:0] REVISION = 8'h33;
 
   // Register offsets, as word indices of the low page
   localparam logic [5:0] WORD_ID = 6'h00;
@@ -90,6 +90,7 @@
   logic [15:0] measured_count;
   logic [15:0] cancelled_count;
   logic [15:0] sweep_count;
+  logic        cancel_seen;
   logic [7:0]  revision;
   logic        win_pending;
   logic        win_done;
@@ -209,7 +210,8 @@
           read_value[1:0] = {cfg_update, cfg_inject};
         end
         WORD_STATUS: begin
-          read_value[5:0] = {win_pending, win_done, stat_sweep_busy, stat_measuring, stat_period_active, init_done_all};
+          read_value[6:0] = {cancel_seen, win_pending, win_done, stat_sweep_busy, stat_measuring, stat_period_active,
+                             init_done_all};
           read_only = 1'b1;
         end
         WORD_CHIP_FRAMES: begin
@@ -561,4 +563,18 @@
     end
   end
 
+  // Cancel flag (revision 3)
+  // It follows CANCELLED_COUNT: set by the counter's event, cleared by its
+  // clear, which wins, and reset with it. It runs on the free clock, as the
+  // spare flop that holds it in the layout does.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cancel_seen <= 1'b0;
+    end else if (cancelled_clear) begin
+      cancel_seen <= 1'b0;
+    end else if (stat_cancelled_pulse) begin
+      cancel_seen <= 1'b1;
+    end
+  end
+
 endmodule
