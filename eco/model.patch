--- a/tb/wombat_tb.sv
+++ b/tb/wombat_tb.sv
@@ -256,14 +256,14 @@
     names[REG_SNAP_DATA] = "SNAP_DATA";
 
     reset_values[REG_ID] = 16'h57DA;
-    reset_values[REG_VERSION] = {8'h01, 8'(taps)};
+    reset_values[REG_VERSION] = {8'h02, 8'(taps)};
     reset_values[REG_CONFIG] = 16'h0001;
     reset_values[REG_SCALE_INIT_HI] = 16'h4000;
     reset_values[REG_DET_THRESHOLD] = 16'hFFFF;
     reset_values[REG_SCALE_HI] = 16'h4000;
 
     writable[REG_CONFIG] = 16'h0001;
-    writable[REG_IRQ_ENABLE] = 16'h000F;
+    writable[REG_IRQ_ENABLE] = 16'h001F;
     for (int a = REG_SCALE_INIT_HI; a <= REG_SETTLE; a++)
       writable[a] = 16'hFFFF;
     writable[REG_REF_ADDR] = 16'h07FF;
@@ -2047,7 +2047,7 @@
     reg_read(REG_VERSION, version);
     taps = version[7:0];
     set_register_map();
-    check_equal("VERSION bits 15:8", version[15:8], 8'h01);
+    check_equal("VERSION bits 15:8", version[15:8], 8'h02);
     check(taps >= 2 && taps <= 8 && taps != 7, $sformatf("VERSION gives %0d taps per cycle, outside 2 to 8 or 7", taps));
     say($sformatf("ID 57DA, VERSION %04h: %0d correlator taps per cycle", version, taps));
 
