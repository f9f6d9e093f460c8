--- a/rtl/wombat_regs.sv
+++ b/rtl/wombat_regs.sv
@@ -381,7 +381,7 @@
       ADDR_CONFIG: read_value = {15'd0, cfg_out_enable};
       ADDR_IRQ_ENABLE: read_value = {11'd0, snap_enable, irq_enable};
       ADDR_STATUS: read_value = status;
-      ADDR_FLAGS: read_value = {11'd0, snap_flag, flags};
+      ADDR_FLAGS: read_value = {11'd0, snap_flag | snap_set, flags};
       ADDR_SCALE_INIT_HI: read_value = cfg_scale_init[31:16];
       ADDR_SCALE_INIT_LO: read_value = cfg_scale_init[15:0];
       ADDR_COARSE_GAIN: read_value = cfg_coarse_gain;
