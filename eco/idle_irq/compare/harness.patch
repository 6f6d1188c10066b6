--- a/fbc_top_compare.sv	2026-12-22 14:03:18.644452002 +0000
+++ b/fbc_top_compare.sv	2026-12-22 14:03:18.652435433 +0000
@@ -1,4 +1,4 @@
-// Two RTL versions of fbc_top side by side
+// Release 1.3 and the interrupt on IDLE side by side
 module fbc_top
   import fbc_pkg::*;
 (
@@ -169,11 +169,15 @@
   int unsigned zero_length_misses = 0;
   int unsigned zero_choices = 0;
   int unsigned fifo_peak = 0;
+  int unsigned exempt_reads = 0;
+  int unsigned exempt_ones = 0;
+  int unsigned idle_irqs = 0;
+  int unsigned fault_cycles = 0;
   string fault;
 
   initial begin
     if (!$value$plusargs("compare_fault=%s", fault)) fault = "";
-    if (!(fault inside {"", "coef", "late", "window"})) $fatal(1, "compare: unknown fault %s", fault);
+    if (!(fault inside {"", "status", "irq", "enable_bit1", "enable_bit0", "enable_stuck", "idle"})) $fatal(1, "compare: unknown fault %s", fault);
     if (fault != "") $display("compare: fault %s injected into the new copy", fault);
   end
 
@@ -196,36 +200,99 @@
 `define SAME_INTERNAL(what, a, b) if ((a) !== (b)) report_internal(what, $sformatf("%h", a), $sformatf("%h", b));
 `define ENGINE_NAME(n, what) $sformatf("engine %0d %s", n, what)
 
-  // Flip one bit of engine 0's coefficient word 21 in the new copy
-  always @(posedge clk) begin
-    if (fault == "coef" && u_new.u_engine0.coef_write_enable && u_new.u_engine0.coef_write_address[5:0] == 6'd21) begin
-      force u_new.u_engine0.coef_write_data[2][5] = ~u_new.u_engine0.coef_write_data[2][5];
+  // Follow the register bus
+  // The data phase and IRQ_ENABLE bit 0 are rebuilt from the bus as the register side
+  // captures them, so the exemption does not rest on the new copy. IDLE is taken from the
+  // base copy, whose STATUS reads are compared in full with the new copy's.
+  localparam logic [9:0] STATUS_INDEX = 10'h001;
+  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h003;
+
+  logic       bus_phase = 1'b0;
+  logic       bus_write = 1'b0;
+  logic [9:0] bus_index = '0;
+  logic       enable_bit0 = 1'b0;
+  logic       idle_term = 1'b0;
+  logic       status_read;
+  logic       enable_read;
+  logic       expected_irq;
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      bus_phase <= 1'b0;
+      bus_write <= 1'b0;
+      bus_index <= '0;
+      enable_bit0 <= 1'b0;
+      idle_term <= 1'b0;
     end else begin
-      release u_new.u_engine0.coef_write_data[2][5];
+      if (ahb_hready) begin
+        bus_phase <= ahb_hsel & ahb_htrans[1];
+        bus_write <= ahb_hwrite;
+        bus_index <= ahb_haddr[11:2];
+      end
+      if (bus_phase && bus_write && ahb_hready && bus_index == IRQ_ENABLE_INDEX)
+        enable_bit0 <= ahb_hwdata[0];
+      idle_term <= enable_bit0 & u_base.u_regs.idle_status;
     end
   end
 
-  // Hold level 1's write claim for six cycles after engine 0's first level 2 column 3
-  int unsigned late_count = 0;
-  bit late_done = 1'b0;
-  always @(posedge clk) begin
-    if (fault == "late") begin
-      if (!late_done && late_count == 0 && u_new.u_engine0.u_coef_write.level2_valid && u_new.u_engine0.u_coef_write.level2_column == 2'd3) begin
-        late_count = 6;
-        late_done = 1'b1;
-      end
-      if (late_count != 0) begin
-        force u_new.u_engine0.u_coef_write.level1_write = 1'b1;
-        late_count--;
-      end else begin
-        release u_new.u_engine0.u_coef_write.level1_write;
-      end
+  assign status_read = bus_phase & ~bus_write & (bus_index == STATUS_INDEX);
+  assign enable_read = bus_phase & ~bus_write & (bus_index == IRQ_ENABLE_INDEX);
+  assign expected_irq = base_irq | idle_term;
+
+  // Plant the chosen fault in the new copy
+  // Each force is set 0.1 ns after the hclk edge, once the data phase has settled, and holds
+  // the inverse of the unforced read value. No compare falls within 0.1 ns of an hclk edge.
+  always @(posedge hclk) begin
+    #(0.1ns);
+    if (fault == "status" && status_read) begin
+      force u_new.u_regs.ahb_hrdata[0] = ~u_new.u_regs.read_value[0];
+      fault_cycles++;
+    end else if (fault == "enable_bit0" && enable_read) begin
+      force u_new.u_regs.ahb_hrdata[0] = ~u_new.u_regs.read_value[0];
+      fault_cycles++;
+    end else begin
+      release u_new.u_regs.ahb_hrdata[0];
+    end
+    if (fault == "enable_bit1" && enable_read) begin
+      force u_new.u_regs.ahb_hrdata[1] = ~u_new.u_regs.read_value[1];
+      fault_cycles++;
+    end else begin
+      release u_new.u_regs.ahb_hrdata[1];
     end
   end
 
-  // Hold bit 0 of window row 1 of engine 2's level 1 high in the new copy
-  always @(posedge clk) begin
-    if (fault == "window") force u_new.u_engine2.u_level1.window[1][0] = 1'b1;
+  // Invert irq from the 400th hclk edge
+  // The register keeps the forced value after the release until its next update, so irq is
+  // wrong for two hclk cycles.
+  int unsigned hclk_count = 0;
+  always @(posedge hclk) begin
+    hclk_count++;
+    #(0.1ns);
+    if (fault == "irq" && hclk_count == 400) begin
+      force u_new.u_regs.irq = ~expected_irq;
+      fault_cycles++;
+    end else if (fault == "irq") begin
+      release u_new.u_regs.irq;
+    end
+  end
+
+  // Invert IDLE for the 400th hclk cycle
+  always @(posedge hclk) begin
+    #(0.1ns);
+    if (fault == "idle" && hclk_count == 400) begin
+      force u_new.u_regs.idle_status = ~u_base.u_regs.idle_status;
+      fault_cycles++;
+    end else if (fault == "idle") begin
+      release u_new.u_regs.idle_status;
+    end
+  end
+
+  // Hold the whole IRQ_ENABLE register at 0
+  always @(posedge hclk) begin
+    if (fault == "enable_stuck") begin
+      force u_new.u_regs.irq_enable = 4'd0;
+      fault_cycles++;
+    end
   end
 
 `define ENGINE_CHECKS(n) \
@@ -321,6 +388,17 @@
         && u_base.u_engine``n.u_coder.u_rate_ctrl.chosen_index == IDX_BITS'(NUM_STEPS-1)) \
       zero_choices++;
 
+  // Compare the top ports with the exemption
+  // Bit 0 of an IRQ_ENABLE read is left out, and irq is held to the base copy's irq with the
+  // IDLE term added.
+`define TOP_AHB_CHECKS(data_name, field_name, irq_name) \
+    if (enable_read) begin \
+      `SAME(field_name, {ahb_hrdata[31:1], 1'b0}, {base_ahb_hrdata[31:1], 1'b0}) \
+    end else begin \
+      `SAME(data_name, ahb_hrdata, base_ahb_hrdata) \
+    end \
+    `SAME(irq_name, irq, expected_irq)
+
   // Compare between the edges
   // Both copies settle after the rising edge, so the falling edge sees the values that the next
   // rising edge samples.
@@ -342,8 +420,7 @@
     `SAME("top axi_bready", axi_bready, base_axi_bready)
     `SAME("top ahb_hreadyout", ahb_hreadyout, base_ahb_hreadyout)
     `SAME("top ahb_hresp", ahb_hresp, base_ahb_hresp)
-    `SAME("top ahb_hrdata", ahb_hrdata, base_ahb_hrdata)
-    `SAME("top irq", irq, base_irq)
+    `TOP_AHB_CHECKS("top ahb_hrdata", "top ahb_hrdata, bit 0 left out", "top irq against base irq with the IDLE term")
     `SAME("top scan_out", scan_out, base_scan_out)
     `ENGINE_CHECKS(0)
     `ENGINE_CHECKS(1)
@@ -355,8 +432,17 @@
     hclk_compares++;
     `SAME("top ahb_hreadyout (hclk)", ahb_hreadyout, base_ahb_hreadyout)
     `SAME("top ahb_hresp (hclk)", ahb_hresp, base_ahb_hresp)
-    `SAME("top ahb_hrdata (hclk)", ahb_hrdata, base_ahb_hrdata)
-    `SAME("top irq (hclk)", irq, base_irq)
+    `TOP_AHB_CHECKS("top ahb_hrdata (hclk)", "top ahb_hrdata, bit 0 left out (hclk)", "top irq against base irq with the IDLE term (hclk)")
+    if (enable_read) begin
+      exempt_reads++;
+      if (ahb_hrdata[0]) exempt_ones++;
+    end
+    if (idle_term && !base_irq) idle_irqs++;
+
+    // Check the register side's own state
+    `SAME_INTERNAL("IDLE", u_new.u_regs.idle_status, u_base.u_regs.idle_status)
+    `SAME_INTERNAL("IRQ_ENABLE bits 3:1", u_new.u_regs.irq_enable[3:1], u_base.u_regs.irq_enable)
+    `SAME_INTERNAL("IRQ_ENABLE bit 0 against the bus", u_new.u_regs.irq_enable[0], enable_bit0)
   end
 
   final begin
@@ -365,6 +451,9 @@
     $display("compare: %0d level 1 outputs, %0d level 2 outputs, %0d zero-candidate length misses, %0d zero candidates chosen",
              level1_outputs, level2_outputs, zero_length_misses, zero_choices);
     $display("compare: output FIFO peak of %0d pairs of %0d", fifo_peak, FIFO_WORDS / 2);
+    $display("compare: %0d IRQ_ENABLE read compares with bit 0 exempt, %0d of them reading 1, %0d irq compares raised by IDLE alone",
+             exempt_reads, exempt_ones, idle_irqs);
+    $display("compare: fault %s applied in %0d hclk cycles", fault == "" ? "none" : fault, fault_cycles);
     $display("compare: %0d mismatches, %0d internal mismatches", mismatches, internal_mismatches);
   end
 endmodule
