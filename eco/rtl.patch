--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -138,6 +138,13 @@
   logic [3:0]  flags_next;
   logic [3:0]  flags_set;
   logic [3:0]  flags_clear;
+  logic        snap_flag;
+  logic        snap_enable;
+  logic        snap_enable_next;
+  logic        tail_ready_seen;
+  logic        snap_set;
+  logic        snap_write_clear;
+  logic        snap_next;
   logic [10:0] ref_pointer;
   logic [12:0] snap_addr;
   logic [12:0] snap_pointer;
@@ -370,11 +377,11 @@
   always_comb begin
     case (spi_read_address)
       ADDR_ID: read_value = CHIP_ID;
-      ADDR_VERSION: read_value = {8'h01, 8'(TAPS)};
+      ADDR_VERSION: read_value = {8'h02, 8'(TAPS)};
       ADDR_CONFIG: read_value = {15'd0, cfg_out_enable};
-      ADDR_IRQ_ENABLE: read_value = {12'd0, irq_enable};
+      ADDR_IRQ_ENABLE: read_value = {11'd0, snap_enable, irq_enable};
       ADDR_STATUS: read_value = status;
-      ADDR_FLAGS: read_value = {12'd0, flags};
+      ADDR_FLAGS: read_value = {11'd0, snap_flag, flags};
       ADDR_SCALE_INIT_HI: read_value = cfg_scale_init[31:16];
       ADDR_SCALE_INIT_LO: read_value = cfg_scale_init[15:0];
       ADDR_COARSE_GAIN: read_value = cfg_coarse_gain;
@@ -414,11 +421,31 @@
       lock <= 1'b0;
     end else begin
       flags <= flags_next;
-      irq <= |(flags_next & irq_enable_next);
+      irq <= |(flags_next & irq_enable_next) | (snap_next & snap_enable_next);
       lock <= seq_lock;
     end
   end
 
+  // Snapshot flag, set one cycle after TAIL_READY rises. An ARM accepted at
+  // that rise (cmd_arm) or in the cycle of the set (arm_ok) keeps it clear,
+  // because the set belongs to the capture that this ARM overwrites.
+  assign snap_set = cap_tail_ready & ~tail_ready_seen & ~cmd_arm;
+  assign snap_write_clear = write_event & (spi_write_address == ADDR_FLAGS) & spi_write_data[4];
+  assign snap_next = ~arm_ok & (snap_set | (snap_flag & ~snap_write_clear));
+  assign snap_enable_next = (write_event & (spi_write_address == ADDR_IRQ_ENABLE)) ? spi_write_data[4] : snap_enable;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      tail_ready_seen <= 1'b0;
+      snap_flag <= 1'b0;
+      snap_enable <= 1'b0;
+    end else begin
+      tail_ready_seen <= cap_tail_ready;
+      snap_flag <= snap_next;
+      snap_enable <= snap_enable_next;
+    end
+  end
+
   assign ovf_in = flags[FLAG_OVF_IN];
   assign ovf_out = flags[FLAG_OVF_OUT];
 
