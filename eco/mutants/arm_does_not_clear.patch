--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -431,7 +431,7 @@
   // because the set belongs to the capture that this ARM overwrites.
   assign snap_set = cap_tail_ready & ~tail_ready_seen & ~cmd_arm;
   assign snap_write_clear = write_event & (spi_write_address == ADDR_FLAGS) & spi_write_data[4];
-  assign snap_next = ~arm_ok & (snap_set | (snap_flag & ~snap_write_clear));
+  assign snap_next = snap_set | (snap_flag & ~snap_write_clear);
   assign snap_enable_next = (write_event & (spi_write_address == ADDR_IRQ_ENABLE)) ? spi_write_data[4] : snap_enable;
 
   always_ff @(posedge clk or negedge reset_n) begin
