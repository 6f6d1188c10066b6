--- a/rtl/fbc_ahb_regs.sv
+++ b/rtl/fbc_ahb_regs.sv
@@ -60,7 +60,7 @@
   logic [2:0]                       disabled_cycles;
   logic                             pending_dropped;
   logic                             cfg_reject;
-  logic [3:1]                       irq_enable;
+  logic [3:0]                       irq_enable;
   logic [1:0]                       clear_queue;
   logic                             clear_write;
   logic [1:0]                       clear_bits;
@@ -212,7 +212,7 @@
         cfg_reject <= 1'b0;
       end
       if (write_now && data_index == IRQ_ENABLE) begin
-        irq_enable <= ahb_hwdata[3:1];
+        irq_enable <= ahb_hwdata[3:0];
       end
       if (write_now && config_open && data_index == BASE) begin
         cfg_base <= ahb_hwdata[31:9];
@@ -276,7 +276,7 @@
     if (!hresetn) begin
       irq <= 1'b0;
     end else begin
-      irq <= |({cfg_reject, frame_seen, bresp_seen} & irq_enable[3:1]);
+      irq <= |({cfg_reject, frame_seen, bresp_seen, idle_status} & irq_enable);
     end
   end
 
@@ -288,7 +288,7 @@
     case (data_index)
       CTRL: read_value[0] = cfg_enable;
       STATUS: read_value[5:0] = status_bits;
-      IRQ_ENABLE: read_value[3:1] = irq_enable;
+      IRQ_ENABLE: read_value[3:0] = irq_enable;
       BASE: read_value[31:9] = cfg_base;
       AXI_ATTR: read_value[6:0] = cfg_attr;
       BLOCK_COUNT: read_value[15:0] = block_count;
