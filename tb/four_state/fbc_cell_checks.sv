// Clock gate and memory checks

// Check the clock phase, test enable and idle state of a clock gate
// The design clocks every register and memory on rising edges, so a cell whose clock pin rises
// between the clk and hclk edges runs on the wrong phase. The runs hold scan_en at 0, so the test
// enable must read 0 at every edge. While the design is idle the only clk gates that open are
// the transform gates, for the one cycle at each phase 0 in which a period could start, so a clk
// gate that opens twice within eight cycles then runs a path with nothing to do. The hclk gates
// serve the register reads of that time and are not judged.
module fbc_gate_check (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  always @(posedge CLK) begin
    if (cell_checks) begin
      if ($realtime != clk_rise && $realtime != hclk_rise)
        fail($sformatf("clock gate %m: clock pin rises at %0.3f ns, on no rising clk or hclk edge", $realtime));
      if (SE !== 1'b0)
        fail($sformatf("clock gate %m: test enable is %b with scan_en low", SE));
    end
  end

  int unsigned idle_open = 0;
  bit          idle_seen = 1'b0;

  always @(posedge GCLK) begin
    if (cell_checks && design_quiet && $realtime == clk_rise) begin
      if (idle_seen && clk_count - idle_open < 8)
        fail($sformatf("clock gate %m: opens %0d clk cycles apart while the design is idle", clk_count - idle_open));
      idle_open = clk_count;
      idle_seen = 1'b1;
    end
  end

endmodule

// Check the clock phase and idle ports of a memory
// Once STATUS has read IDLE at the end of a run, no block is anywhere in the design, so a read
// or write then has no use.
module fbc_memory_check (
  input wire read_clock,
  input wire write_clock,
  input wire read_enable,
  input wire write_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  always @(posedge read_clock) begin
    if (cell_checks) begin
      if ($realtime != clk_rise)
        fail($sformatf("memory %m: read clock rises at %0.3f ns, on no rising clk edge", $realtime));
      if (design_quiet && read_enable !== 1'b0)
        fail($sformatf("memory %m: read enable is %b while the design is idle", read_enable));
    end
  end

  always @(posedge write_clock) begin
    if (cell_checks) begin
      if ($realtime != clk_rise)
        fail($sformatf("memory %m: write clock rises at %0.3f ns, on no rising clk edge", $realtime));
      if (design_quiet && write_enable !== 1'b0)
        fail($sformatf("memory %m: write enable is %b while the design is idle", write_enable));
    end
  end

endmodule

// Bind the checks to every cell and memory model
bind ICGx1_ASAP7_75t_L fbc_gate_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind fakeregfile_64x64 fbc_memory_check u_memory_check (
  .read_clock   (rclk),
  .write_clock  (wclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);

bind fakeregfile_128x64 fbc_memory_check u_memory_check (
  .read_clock   (rclk),
  .write_clock  (wclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);

bind fakeram_256x128 fbc_memory_check u_memory_check (
  .read_clock   (clk),
  .write_clock  (clk),
  .read_enable  (ce_in),
  .write_enable (ce_in & we_in)
);
