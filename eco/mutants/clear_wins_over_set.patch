--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -431,7 +431,7 @@
   // the set belongs to the capture that this ARM starts to overwrite.
   assign snap_set = cap_tail_ready & ~tail_ready_seen;
   assign snap_write_clear = write_event & (spi_write_address == ADDR_FLAGS) & spi_write_data[4];
-  assign snap_next = ~arm_ok & (snap_set | (snap_flag & ~snap_write_clear));
+  assign snap_next = ~arm_ok & (snap_set | snap_flag) & ~snap_write_clear;
   assign snap_enable_next = (write_event & (spi_write_address == ADDR_IRQ_ENABLE)) ? spi_write_data[4] : snap_enable;
 
   always_ff @(posedge clk or negedge reset_n) begin
