--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -437,7 +437,6 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       tail_ready_seen <= 1'b0;
-      snap_flag <= 1'b0;
       snap_enable <= 1'b0;
     end else begin
       tail_ready_seen <= cap_tail_ready;
