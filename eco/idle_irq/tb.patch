--- a/tb/fbc_top_tb.sv
+++ b/tb/fbc_top_tb.sv
@@ -205,7 +205,7 @@
   logic [6:0]  copy_attr = 7'h03;
   logic        copy_alt_steps = 1'b0;
   logic        enabled = 1'b0;
-  logic [3:1]  irq_enable = '0;
+  logic [3:0]  irq_enable = '0;
   int unsigned accept_until = 0;
 
   // Blocks that the stream source has queued
@@ -540,6 +540,59 @@
     hclk_edges++;
   end
 
+  // Follow IRQ_ENABLE on the bus and time irq against every STATUS read
+  // irq in a cycle is set by STATUS and IRQ_ENABLE of the cycle before, so each STATUS read
+  // fixes irq for the next cycle. Every IRQ_ENABLE write is taken, and hresetn clears it.
+  logic        enable_write_phase = 1'b0;
+  logic        status_read_phase = 1'b0;
+  logic        irq_due = 1'b0;
+  logic        irq_expected = 1'b0;
+  logic [5:0]  irq_status = '0;
+  logic [3:0]  irq_mask = '0;
+  logic        irq_judged = 1'b0;
+  int unsigned irq_edge = 0;
+  int unsigned irq_judged_edge = 0;
+  int unsigned irq_timed_checks = 0;
+  int unsigned irq_timed_rises = 0;
+  int unsigned irq_timed_falls = 0;
+
+  always @(posedge hclk) begin
+    // Judge the level set by the read of the cycle before
+    if (irq_due && hresetn) begin
+      irq_timed_checks++;
+      if (irq !== irq_expected)
+        check_failed($sformatf("irq is %b in the cycle after STATUS read 0x%02h with IRQ_ENABLE 0x%h, expected %b",
+                               irq, irq_status, irq_mask, irq_expected));
+      else if (irq_judged_edge + 1 == irq_edge && irq_judged != irq_expected && irq_expected)
+        irq_timed_rises++;
+      else if (irq_judged_edge + 1 == irq_edge && irq_judged != irq_expected)
+        irq_timed_falls++;
+      irq_judged = irq_expected;
+      irq_judged_edge = irq_edge;
+    end
+
+    // Expect a level from the read that ends at this edge
+    irq_due = hresetn && ahb_hready && status_read_phase;
+    if (irq_due) begin
+      irq_status = ahb_hrdata[5:0];
+      irq_mask = irq_enable;
+      irq_expected = |(ahb_hrdata[3:0] & irq_enable);
+    end
+
+    // Update the register and capture the next address phase
+    if (!hresetn) begin
+      irq_enable = '0;
+      enable_write_phase = 1'b0;
+      status_read_phase = 1'b0;
+    end else if (ahb_hready) begin
+      if (enable_write_phase)
+        irq_enable = ahb_hwdata[3:0];
+      enable_write_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr[11:2] == REG_IRQ_ENABLE[11:2];
+      status_read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[11:2] == REG_STATUS[11:2];
+    end
+    irq_edge++;
+  end
+
   // IDLE only after every accepted block has its write response
   // The idle flag waits for eight quiet cycles and reaches hclk through two flops, so a
   // STATUS read shows the main domain as it was up to about 10 ns before. A block counts
@@ -729,8 +782,6 @@
 
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
     ahb.write(addr, data);
-    if (addr == REG_IRQ_ENABLE)
-      irq_enable = data[3:1];
   endtask
 
   task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
@@ -744,8 +795,8 @@
   // irq is registered from STATUS and IRQ_ENABLE, so it is judged only while
   // STATUS holds still.
   function automatic void check_irq_level(input logic [31:0] status, input logic [31:0] previous);
-    if (status === previous && irq !== |(status[3:1] & irq_enable))
-      check_failed($sformatf("irq is %b with STATUS 0x%02h and IRQ_ENABLE 0x%h", irq, status, {irq_enable, 1'b0}));
+    if (status === previous && irq !== |(status[3:0] & irq_enable))
+      check_failed($sformatf("irq is %b with STATUS 0x%02h and IRQ_ENABLE 0x%h", irq, status, irq_enable));
   endfunction
 
   // Poll STATUS until the masked bits match
@@ -786,6 +837,32 @@
     end
   endtask
 
+  // Poll STATUS in every cycle until the masked bits match
+  // Reads go back to back in groups of 32, so the irq monitor judges each cycle but the one
+  // between groups.
+  task automatic poll_status_each_cycle(input logic [31:0] mask, input logic [31:0] value, input int unsigned limit,
+                                        input string what);
+    logic [31:0] data;
+    int unsigned polls;
+    polls = 0;
+    forever begin
+      for (int i = 0; i < 32; i++)
+        ahb.push_read(REG_STATUS);
+      ahb.run();
+      for (int i = 0; i < 32; i++) begin
+        data = ahb.result(i);
+        if ((data & mask) === value)
+          return;
+      end
+      polls += 33;
+      if (polls > limit) begin
+        check_failed($sformatf("%s: STATUS reads 0x%08h after %0d hclk cycles, bits 0x%02h must read 0x%02h",
+                               what, data, limit, mask, value));
+        return;
+      end
+    end
+  endtask
+
   // Wait for the interrupt line
   task automatic expect_irq(input logic value, input string what);
     for (int i = 0; i < 4; i++) begin
@@ -1223,23 +1300,23 @@
     #(0.9ns);
     hresetn = 1'b0;
     enabled = 1'b0;
-    irq_enable = '0;
     accept_until = cycle + 8;
     blocks_before = block_total;
     note($sformatf("hresetn asserted in block %0d beat %0d", block_total - 1, source_beat));
     repeat (3) @(posedge hclk);
 
     // Release it at an edge with a write waiting in the first cycle
+    // The write sets bit 0 too, which the next write clears again before IDLE can read 1
     release_hresetn();
-    ahb.push_write(REG_IRQ_ENABLE, 32'hc);
+    ahb.push_write(REG_IRQ_ENABLE, 32'hd);
     ahb.push_read(REG_IRQ_ENABLE);
     ahb.push_read(REG_CTRL);
     ahb.push_read(REG_BASE);
     ahb.push_read(REG_AXI_ATTR);
+    ahb.push_write(REG_IRQ_ENABLE, 32'hc);
     ahb.run();
-    irq_enable = 3'b110;
-    if (ahb.result(1) !== 32'hc)
-      check_failed($sformatf("IRQ_ENABLE reads 0x%08h after a write in the first cycle after hresetn, expected 0xc", ahb.result(1)));
+    if (ahb.result(1) !== 32'hd)
+      check_failed($sformatf("IRQ_ENABLE reads 0x%08h after a write in the first cycle after hresetn, expected 0xd", ahb.result(1)));
     if (ahb.result(2) !== 32'd0 || ahb.result(3) !== 32'd0 || ahb.result(4) !== 32'h3)
       check_failed($sformatf("CTRL 0x%08h BASE 0x%08h AXI_ATTR 0x%08h after hresetn, expected reset values 0, 0, 0x3",
                              ahb.result(2), ahb.result(3), ahb.result(4)));
@@ -1338,9 +1415,10 @@
     reg_write(REG_AXI_ATTR, 32'h0);
     expect_reg(REG_AXI_ATTR, 32'h0, "AXI_ATTR cleared");
     reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
-    expect_reg(REG_IRQ_ENABLE, 32'he, "IRQ_ENABLE holds bits 3:1");
+    expect_reg(REG_IRQ_ENABLE, 32'hf, "IRQ_ENABLE holds bits 3:0");
     reg_write(REG_IRQ_ENABLE, 32'h1);
-    expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 is not a field");
+    expect_reg(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0 alone");
+    expect_irq(1'b1, "IDLE with IRQ_ENABLE bit 0 set");
     reg_write(REG_CTRL, 32'hffff_fffe);
     expect_reg(REG_CTRL, 32'h0, "CTRL holds bit 0 only");
     reg_write(REG_STEP0, 32'd0);
@@ -1379,10 +1457,8 @@
     expect_reg(REG_BASE, 32'h0, "BASE after transfers that were not for this slave");
     expect_reg(REG_CTRL, 32'h0, "CTRL after transfers that were not for this slave");
     ahb.write_after_wait(REG_IRQ_ENABLE, 32'h4, 3, 32'hffff_ffff);
-    irq_enable = 3'b010;
     expect_reg(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written after HREADY wait cycles");
     ahb.transfer(1'b1, REG_IRQ_ENABLE | 12'h3, 32'he, 2'b11, 3'b000, data);
-    irq_enable = 3'b111;
     expect_reg(REG_IRQ_ENABLE, 32'he, "write with HTRANS SEQ, HSIZE 0 and address bits 1:0 set");
     ahb.transfer(1'b0, REG_IRQ_ENABLE | 12'h2, 32'h0, 2'b10, 3'b010, data);
     if (data !== 32'he)
@@ -1521,7 +1597,6 @@
     #(0.6ns);
     hresetn = 1'b0;
     enabled = 1'b0;
-    irq_enable = '0;
     accept_until = cycle + 8;
     repeat (2) @(posedge hclk);
     release_hresetn();
@@ -1825,6 +1900,153 @@
     close_run(2000);
   endtask
 
+  // Interrupt on IDLE
+  task automatic run_idle_irq();
+    logic [31:0] data;
+    int unsigned rises;
+    int unsigned falls;
+    note("idle_irq: IRQ_ENABLE bit 0 at reset, in a frame, through both resets and in the revision probe");
+    watchdog_cycles = 8000;
+
+    // Check the reset value and the read-back
+    expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+    expect_status_stays(32'h3f, 32'h01, 8, "IDLE with IRQ_ENABLE at its reset value");
+    expect_irq(1'b0, "IDLE with IRQ_ENABLE at its reset value");
+    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
+    expect_reg(REG_IRQ_ENABLE, 32'hf, "IRQ_ENABLE after a write of 0xffff_ffff");
+    expect_irq(1'b1, "IDLE with every IRQ_ENABLE bit set");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "IRQ_ENABLE cleared");
+
+    // Run the revision probe with irq masked at the interrupt controller
+    note("idle_irq: revision probe, 0x1 written, read back and cleared");
+    ahb.push_write(REG_IRQ_ENABLE, 32'h1);
+    ahb.push_read(REG_IRQ_ENABLE);
+    ahb.push_write(REG_IRQ_ENABLE, 32'h0);
+    for (int i = 0; i < 4; i++)
+      ahb.push_read(REG_STATUS);
+    ahb.run();
+    if (ahb.result(1) !== 32'h1)
+      check_failed($sformatf("IRQ_ENABLE reads 0x%08h in the revision probe, expected 0x1", ahb.result(1)));
+    for (int i = 0; i < 16; i++) begin
+      if (irq !== 1'b0) begin
+        check_failed($sformatf("irq is %b after the revision probe, it must stay low", irq));
+        break;
+      end
+      @(posedge hclk);
+    end
+
+    // Enable with bit 0 set, so that irq falls with IDLE
+    note("idle_irq: enable with bit 0 set");
+    configure(32'h0c00_0000, 7'h03, 1'b0);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    expect_irq(1'b1, "IDLE with bit 0 set before the enable");
+    falls = irq_timed_falls;
+    ahb.push_write(REG_CTRL, 32'h1);
+    for (int i = 0; i < 16; i++)
+      ahb.push_read(REG_STATUS);
+    ahb.run();
+    copy_base = reg_base;
+    copy_attr = reg_attr;
+    copy_alt_steps = reg_alt_steps;
+    enabled = 1'b1;
+    data = ahb.result(16);
+    if (data[ST_IDLE] !== 1'b0)
+      check_failed($sformatf("STATUS reads 0x%02h 16 cycles after the enable, IDLE must have fallen", data));
+    if (irq_timed_falls == falls)
+      check_failed("irq was not seen to fall in the cycle after the first STATUS read with IDLE low");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Clear ENABLE at the end of a frame, set bit 0 and take irq once the blocks have drained
+    note("idle_irq: frame held on AXI, ENABLE cleared, bit 0 set, then the drain");
+    aw_ready_pct = 0;
+    w_ready_pct = 0;
+    send_set(NOISE_FIRST + 24, 8, 16'h0c00, 16'd1);
+    wait_sent(1000, "idle_irq frame");
+    disable_main();
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    expect_status_stays(32'h1 << ST_IDLE, 32'h0, 40, "frame held on AXI with bit 0 set");
+    if (irq !== 1'b0)
+      check_failed("irq is high while the frame is held on AXI");
+    rises = irq_timed_rises;
+    aw_ready_pct = 100;
+    w_ready_pct = 100;
+    poll_status_each_cycle(32'h1 << ST_IDLE, 32'h1 << ST_IDLE, 2000, "IDLE after the frame drained");
+    if (irq_timed_rises == rises)
+      check_failed("irq was not seen to rise in the cycle after the first STATUS read with IDLE");
+    if (w_next != block_total || b_count != aw_count)
+      check_failed("IDLE read before every block of the frame had its write response");
+
+    // Clear bit 0 as the handler does
+    ahb.push_write(REG_IRQ_ENABLE, 32'h0);
+    for (int i = 0; i < 4; i++)
+      ahb.push_read(REG_STATUS);
+    ahb.run();
+    if (irq !== 1'b0)
+      check_failed("irq still high four cycles after bit 0 was cleared");
+
+    // Keep bit 0 through rst_n alone, with IDLE read as 1 through MAIN_RESET
+    note("idle_irq: rst_n alone with bit 0 set and blocks held on AXI");
+    enable_main();
+    aw_ready_pct = 0;
+    w_ready_pct = 0;
+    send_set(NOISE_FIRST + 32, 6, 16'h0d00, 16'd1);
+    wait_sent(1000, "idle_irq blocks before rst_n");
+    disable_main();
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    expect_status_stays(32'h1 << ST_IDLE, 32'h0, 20, "blocks held before rst_n");
+    rises = irq_timed_rises;
+
+    // Drop rst_n 100 ps before an hclk edge while STATUS is read in every cycle
+    // MAIN_RESET can then reach STATUS a cycle ahead of the main domain's idle flag, and in
+    // that cycle IDLE reads 1 through MAIN_RESET alone.
+    fork
+      begin
+        repeat (3) @(posedge hclk);
+        #(2.4ns);
+        assert_main_reset();
+        note($sformatf("asserting rst_n, %0d blocks lost", lost_blocks));
+      end
+      poll_status_each_cycle((32'h1 << ST_MAIN_RESET) | (32'h1 << ST_IDLE), (32'h1 << ST_MAIN_RESET) | (32'h1 << ST_IDLE),
+                             40, "main domain in reset");
+    join
+    if (irq_timed_rises == rises)
+      check_failed("irq was not seen to rise in the cycle after IDLE first read 1 through MAIN_RESET");
+    expect_reg(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0 kept through rst_n");
+    expect_irq(1'b1, "IDLE through MAIN_RESET with bit 0 set");
+    @(posedge clk);
+    #(period_ns * 0.61 * 1ns);
+    rst_n = 1'b1;
+    aw_ready_pct = 100;
+    w_ready_pct = 100;
+    wait_status(32'h3f, 32'h01, 100, "idle after rst_n");
+    expect_reg(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 0 after rst_n");
+    expect_irq(1'b1, "IDLE after rst_n with bit 0 set");
+
+    // Clear bit 0 with hresetn, irq low while it is asserted
+    note("idle_irq: hresetn with bit 0 set and IDLE high");
+    @(posedge hclk);
+    #(0.6ns);
+    hresetn = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      @(posedge hclk);
+      if (i > 0 && irq !== 1'b0)
+        check_failed($sformatf("irq is %b while hresetn is low", irq));
+    end
+    release_hresetn();
+    ahb.push_read(REG_IRQ_ENABLE);
+    for (int i = 0; i < 8; i++)
+      ahb.push_read(REG_STATUS);
+    ahb.run();
+    if (ahb.result(0) !== 32'h0)
+      check_failed($sformatf("IRQ_ENABLE reads 0x%08h after hresetn, bit 0 must be cleared", ahb.result(0)));
+    wait_status(32'h3f, 32'h01, 20, "IDLE after hresetn with bit 0 cleared");
+    expect_irq(1'b0, "IDLE after hresetn");
+    note($sformatf("idle_irq: irq judged in %0d cycles after a STATUS read, %0d rises and %0d falls to the cycle",
+                   irq_timed_checks, irq_timed_rises, irq_timed_falls));
+    close_run(500);
+  endtask
+
   // Select and run one test
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1846,6 +2068,7 @@
       "content": run_content();
       "engine_order": run_engine_order();
       "block_count": run_block_count();
+      "idle_irq": run_idle_irq();
       default: check_failed($sformatf("unknown run '+test=%s'", test_name));
     endcase
     finish_run();
