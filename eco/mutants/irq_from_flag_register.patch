--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -421,7 +421,7 @@
       lock <= 1'b0;
     end else begin
       flags <= flags_next;
-      irq <= |(flags_next & irq_enable_next) | (snap_next & snap_enable_next);
+      irq <= |(flags_next & irq_enable_next) | (snap_flag & snap_enable);
       lock <= seq_lock;
     end
   end
