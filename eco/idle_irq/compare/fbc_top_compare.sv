// Release 1.3 and the interrupt on IDLE side by side
module fbc_top
  import fbc_pkg::*;
(
  input logic  clk,
  input logic  rst_n,
  input logic  hclk,
  input logic  hresetn,
  input logic  rs_valid,
  output logic  rs_ready,
  input logic [255:0] rs_data,
  input logic  rs_last,
  input logic [15:0] rs_tile,
  output logic  axi_awvalid,
  input logic  axi_awready,
  output logic [3:0] axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic  axi_wvalid,
  input logic  axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0] axi_wstrb,
  output logic  axi_wlast,
  input logic  axi_bvalid,
  output logic  axi_bready,
  input logic [3:0] axi_bid,
  input logic [1:0] axi_bresp,
  input logic  ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic  ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic  ahb_hready,
  output logic  ahb_hreadyout,
  output logic  ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic  irq,
  input logic  scan_en,
  input logic [18:0] scan_in,
  output logic [18:0] scan_out
);
  timeunit 1ns;

  // Outputs of the base copy
  logic  base_rs_ready;
  logic  base_axi_awvalid;
  logic [3:0] base_axi_awid;
  logic [31:0] base_axi_awaddr;
  logic [7:0] base_axi_awlen;
  logic [2:0] base_axi_awsize;
  logic [1:0] base_axi_awburst;
  logic [3:0] base_axi_awcache;
  logic [2:0] base_axi_awprot;
  logic  base_axi_wvalid;
  logic [127:0] base_axi_wdata;
  logic [15:0] base_axi_wstrb;
  logic  base_axi_wlast;
  logic  base_axi_bready;
  logic  base_ahb_hreadyout;
  logic  base_ahb_hresp;
  logic [31:0] base_ahb_hrdata;
  logic  base_irq;
  logic [18:0] base_scan_out;
  // New copy, which drives the testbench
  new_fbc_top u_new (
    .clk (clk),
    .rst_n (rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data (rs_data),
    .rs_last (rs_last),
    .rs_tile (rs_tile),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid (axi_awid),
    .axi_awaddr (axi_awaddr),
    .axi_awlen (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot (axi_awprot),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb),
    .axi_wlast (axi_wlast),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .irq (irq),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );
  // Base copy, seen only by the compares
  base_fbc_top u_base (
    .clk (clk),
    .rst_n (rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .rs_valid (rs_valid),
    .rs_ready (base_rs_ready),
    .rs_data (rs_data),
    .rs_last (rs_last),
    .rs_tile (rs_tile),
    .axi_awvalid (base_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid (base_axi_awid),
    .axi_awaddr (base_axi_awaddr),
    .axi_awlen (base_axi_awlen),
    .axi_awsize (base_axi_awsize),
    .axi_awburst (base_axi_awburst),
    .axi_awcache (base_axi_awcache),
    .axi_awprot (base_axi_awprot),
    .axi_wvalid (base_axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata (base_axi_wdata),
    .axi_wstrb (base_axi_wstrb),
    .axi_wlast (base_axi_wlast),
    .axi_bvalid (axi_bvalid),
    .axi_bready (base_axi_bready),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (base_ahb_hreadyout),
    .ahb_hresp (base_ahb_hresp),
    .ahb_hrdata (base_ahb_hrdata),
    .irq (base_irq),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (base_scan_out)
  );

  // Counts for the summary
  longint unsigned compares = 0;
  longint unsigned hclk_compares = 0;
  longint unsigned coef_writes = 0;
  longint unsigned ll1_writes = 0;
  longint unsigned input_writes = 0;
  longint unsigned group_compares = 0;
  longint unsigned level1_outputs = 0;
  longint unsigned level2_outputs = 0;
  int unsigned mismatches = 0;
  int unsigned internal_mismatches = 0;
  int unsigned zero_length_misses = 0;
  int unsigned zero_choices = 0;
  int unsigned fifo_peak = 0;
  int unsigned exempt_reads = 0;
  int unsigned exempt_ones = 0;
  int unsigned idle_irqs = 0;
  int unsigned fault_cycles = 0;
  string fault;

  initial begin
    if (!$value$plusargs("compare_fault=%s", fault)) fault = "";
    if (!(fault inside {"", "status", "irq", "enable_bit1", "enable_bit0", "enable_stuck", "idle"})) $fatal(1, "compare: unknown fault %s", fault);
    if (fault != "") $display("compare: fault %s injected into the new copy", fault);
  end

  // Report a mismatch
  // Mismatches are printed with $display, not $error, because Verilator stops at the first
  // $error and the totals would be lost. The first 20 of each class are printed.
  function automatic void report_mismatch(string what, string new_value, string base_value);
    mismatches++;
    if (mismatches <= 20)
      $display("COMPARE MISMATCH at %0.1f ns: %s new=%s base=%s", $realtime, what, new_value, base_value);
  endfunction

  function automatic void report_internal(string what, string new_value, string base_value);
    internal_mismatches++;
    if (internal_mismatches <= 20)
      $display("COMPARE INTERNAL at %0.1f ns: %s new=%s base=%s", $realtime, what, new_value, base_value);
  endfunction

`define SAME(what, a, b) if ((a) !== (b)) report_mismatch(what, $sformatf("%h", a), $sformatf("%h", b));
`define SAME_INTERNAL(what, a, b) if ((a) !== (b)) report_internal(what, $sformatf("%h", a), $sformatf("%h", b));
`define ENGINE_NAME(n, what) $sformatf("engine %0d %s", n, what)

  // Follow the register bus
  // The data phase and IRQ_ENABLE bit 0 are rebuilt from the bus as the register side
  // captures them, so the exemption does not rest on the new copy. IDLE is taken from the
  // base copy, whose STATUS reads are compared in full with the new copy's.
  localparam logic [9:0] STATUS_INDEX = 10'h001;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h003;

  logic       bus_phase = 1'b0;
  logic       bus_write = 1'b0;
  logic [9:0] bus_index = '0;
  logic       enable_bit0 = 1'b0;
  logic       idle_term = 1'b0;
  logic       status_read;
  logic       enable_read;
  logic       expected_irq;

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_phase <= 1'b0;
      bus_write <= 1'b0;
      bus_index <= '0;
      enable_bit0 <= 1'b0;
      idle_term <= 1'b0;
    end else begin
      if (ahb_hready) begin
        bus_phase <= ahb_hsel & ahb_htrans[1];
        bus_write <= ahb_hwrite;
        bus_index <= ahb_haddr[11:2];
      end
      if (bus_phase && bus_write && ahb_hready && bus_index == IRQ_ENABLE_INDEX)
        enable_bit0 <= ahb_hwdata[0];
      idle_term <= enable_bit0 & u_base.u_regs.idle_status;
    end
  end

  assign status_read = bus_phase & ~bus_write & (bus_index == STATUS_INDEX);
  assign enable_read = bus_phase & ~bus_write & (bus_index == IRQ_ENABLE_INDEX);
  assign expected_irq = base_irq | idle_term;

  // Plant the chosen fault in the new copy
  // Each force is set 0.1 ns after the hclk edge, once the data phase has settled, and holds
  // the inverse of the unforced read value. No compare falls within 0.1 ns of an hclk edge.
  always @(posedge hclk) begin
    #(0.1ns);
    if (fault == "status" && status_read) begin
      force u_new.u_regs.ahb_hrdata[0] = ~u_new.u_regs.read_value[0];
      fault_cycles++;
    end else if (fault == "enable_bit0" && enable_read) begin
      force u_new.u_regs.ahb_hrdata[0] = ~u_new.u_regs.read_value[0];
      fault_cycles++;
    end else begin
      release u_new.u_regs.ahb_hrdata[0];
    end
    if (fault == "enable_bit1" && enable_read) begin
      force u_new.u_regs.ahb_hrdata[1] = ~u_new.u_regs.read_value[1];
      fault_cycles++;
    end else begin
      release u_new.u_regs.ahb_hrdata[1];
    end
  end

  // Invert irq from the 400th hclk edge
  // The register keeps the forced value after the release until its next update, so irq is
  // wrong for two hclk cycles.
  int unsigned hclk_count = 0;
  always @(posedge hclk) begin
    hclk_count++;
    #(0.1ns);
    if (fault == "irq" && hclk_count == 400) begin
      force u_new.u_regs.irq = ~expected_irq;
      fault_cycles++;
    end else if (fault == "irq") begin
      release u_new.u_regs.irq;
    end
  end

  // Invert IDLE for the 400th hclk cycle
  always @(posedge hclk) begin
    #(0.1ns);
    if (fault == "idle" && hclk_count == 400) begin
      force u_new.u_regs.idle_status = ~u_base.u_regs.idle_status;
      fault_cycles++;
    end else if (fault == "idle") begin
      release u_new.u_regs.idle_status;
    end
  end

  // Hold the whole IRQ_ENABLE register at 0
  always @(posedge hclk) begin
    if (fault == "enable_stuck") begin
      force u_new.u_regs.irq_enable = 4'd0;
      fault_cycles++;
    end
  end

`define ENGINE_CHECKS(n) \
    `SAME(`ENGINE_NAME(n, "in_valid"), u_new.u_engine``n.in_valid, u_base.u_engine``n.in_valid) \
    `SAME(`ENGINE_NAME(n, "in_data"), u_new.u_engine``n.in_data, u_base.u_engine``n.in_data) \
    `SAME(`ENGINE_NAME(n, "in_last"), u_new.u_engine``n.in_last, u_base.u_engine``n.in_last) \
    `SAME(`ENGINE_NAME(n, "in_tile"), u_new.u_engine``n.in_tile, u_base.u_engine``n.in_tile) \
    `SAME(`ENGINE_NAME(n, "in_free"), u_new.u_engine``n.in_free, u_base.u_engine``n.in_free) \
    `SAME(`ENGINE_NAME(n, "out_sync"), u_new.u_engine``n.out_sync, u_base.u_engine``n.out_sync) \
    `SAME(`ENGINE_NAME(n, "out_credit"), u_new.u_engine``n.out_credit, u_base.u_engine``n.out_credit) \
    `SAME(`ENGINE_NAME(n, "out_valid"), u_new.u_engine``n.out_valid, u_base.u_engine``n.out_valid) \
    `SAME(`ENGINE_NAME(n, "out_data"), u_new.u_engine``n.out_data, u_base.u_engine``n.out_data) \
    `SAME(`ENGINE_NAME(n, "out_last"), u_new.u_engine``n.out_last, u_base.u_engine``n.out_last) \
    `SAME(`ENGINE_NAME(n, "out_tile"), u_new.u_engine``n.out_tile, u_base.u_engine``n.out_tile) \
    `SAME(`ENGINE_NAME(n, "cfg_recip"), u_new.u_engine``n.cfg_recip, u_base.u_engine``n.cfg_recip) \
    `SAME(`ENGINE_NAME(n, "stat_busy"), u_new.u_engine``n.stat_busy, u_base.u_engine``n.stat_busy) \
    `SAME(`ENGINE_NAME(n, "scan_en"), u_new.u_engine``n.scan_en, u_base.u_engine``n.scan_en) \
    `SAME(`ENGINE_NAME(n, "scan_in"), u_new.u_engine``n.scan_in, u_base.u_engine``n.scan_in) \
    `SAME(`ENGINE_NAME(n, "scan_out"), u_new.u_engine``n.scan_out, u_base.u_engine``n.scan_out) \
    `SAME(`ENGINE_NAME(n, "rst_n"), u_new.u_engine``n.rst_n, u_base.u_engine``n.rst_n) \
    `SAME(`ENGINE_NAME(n, "input memory wen"), u_new.u_engine``n.input_write_enable, u_base.u_engine``n.input_write_enable) \
    if (u_new.u_engine``n.input_write_enable || u_base.u_engine``n.input_write_enable) begin \
      input_writes++; \
      `SAME(`ENGINE_NAME(n, "input memory waddr"), u_new.u_engine``n.input_write_address, u_base.u_engine``n.input_write_address) \
      `SAME(`ENGINE_NAME(n, "input memory wdata"), u_new.u_engine``n.input_write_data, u_base.u_engine``n.input_write_data) \
    end \
    `SAME(`ENGINE_NAME(n, "coef_write_enable"), u_new.u_engine``n.coef_write_enable, u_base.u_engine``n.coef_write_enable) \
    if (u_new.u_engine``n.coef_write_enable || u_base.u_engine``n.coef_write_enable) begin \
      coef_writes++; \
      `SAME(`ENGINE_NAME(n, "coef_write_address"), u_new.u_engine``n.coef_write_address, u_base.u_engine``n.coef_write_address) \
      `SAME(`ENGINE_NAME(n, "coef_write_data"), u_new.u_engine``n.coef_write_data, u_base.u_engine``n.coef_write_data) \
    end \
    `SAME(`ENGINE_NAME(n, "ll1_write_enable"), u_new.u_engine``n.ll1_write_enable, u_base.u_engine``n.ll1_write_enable) \
    if (u_new.u_engine``n.ll1_write_enable != 0 || u_base.u_engine``n.ll1_write_enable != 0) begin \
      ll1_writes++; \
      `SAME(`ENGINE_NAME(n, "ll1_write_address"), u_new.u_engine``n.ll1_write_address, u_base.u_engine``n.ll1_write_address) \
      `SAME(`ENGINE_NAME(n, "ll1_write_data"), u_new.u_engine``n.ll1_write_data, u_base.u_engine``n.ll1_write_data) \
    end \
    `SAME(`ENGINE_NAME(n, "coder group valid"), u_new.u_engine``n.u_coder.stage_valid[3], u_base.u_engine``n.u_coder.stage_valid[3]) \
    if (u_new.u_engine``n.u_coder.stage_valid[3] || u_base.u_engine``n.u_coder.stage_valid[3]) begin \
      group_compares++; \
      `SAME(`ENGINE_NAME(n, "group_coefs"), u_new.u_engine``n.u_coder.group_coefs, u_base.u_engine``n.u_coder.group_coefs) \
    end \
    `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_valid"), u_new.u_engine``n.level1_valid, u_base.u_engine``n.level1_valid) \
    if (u_new.u_engine``n.level1_valid || u_base.u_engine``n.level1_valid) begin \
      level1_outputs++; \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_row"), u_new.u_engine``n.level1_row, u_base.u_engine``n.level1_row) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_column"), u_new.u_engine``n.level1_column, u_base.u_engine``n.level1_column) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_block"), u_new.u_engine``n.level1_block, u_base.u_engine``n.level1_block) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_hl"), u_new.u_engine``n.level1_hl, u_base.u_engine``n.level1_hl) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_lh"), u_new.u_engine``n.level1_lh, u_base.u_engine``n.level1_lh) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 coef_hh"), u_new.u_engine``n.level1_hh, u_base.u_engine``n.level1_hh) \
    end \
    `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 ll1_next_valid"), u_new.u_engine``n.ll1_next_valid, u_base.u_engine``n.ll1_next_valid) \
    if (u_new.u_engine``n.ll1_next_valid || u_base.u_engine``n.ll1_next_valid) begin \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 1 ll1_next position"), \
                     {u_new.u_engine``n.ll1_next_row, u_new.u_engine``n.ll1_next_column, u_new.u_engine``n.ll1_next_block}, \
                     {u_base.u_engine``n.ll1_next_row, u_base.u_engine``n.ll1_next_column, u_base.u_engine``n.ll1_next_block}) \
    end \
    `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef_valid"), u_new.u_engine``n.level2_valid, u_base.u_engine``n.level2_valid) \
    if (u_new.u_engine``n.level2_valid || u_base.u_engine``n.level2_valid) begin \
      level2_outputs++; \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef position"), \
                     {u_new.u_engine``n.level2_row, u_new.u_engine``n.level2_column, u_new.u_engine``n.level2_block}, \
                     {u_base.u_engine``n.level2_row, u_base.u_engine``n.level2_column, u_base.u_engine``n.level2_block}) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef_ll"), u_new.u_engine``n.level2_ll, u_base.u_engine``n.level2_ll) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef_hl"), u_new.u_engine``n.level2_hl, u_base.u_engine``n.level2_hl) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef_lh"), u_new.u_engine``n.level2_lh, u_base.u_engine``n.level2_lh) \
      `SAME_INTERNAL(`ENGINE_NAME(n, "level 2 coef_hh"), u_new.u_engine``n.level2_hh, u_base.u_engine``n.level2_hh) \
    end \
    `SAME_INTERNAL(`ENGINE_NAME(n, "input memory ren"), u_new.u_engine``n.input_read_enable, u_base.u_engine``n.input_read_enable) \
    for (int m = 0; m < 4; m++) \
      if (u_new.u_engine``n.input_read_enable[m]) \
        `SAME_INTERNAL($sformatf("engine %0d input memory %0d raddr", n, m), u_new.u_engine``n.input_read_address[m], u_base.u_engine``n.input_read_address[m]) \
    `SAME_INTERNAL(`ENGINE_NAME(n, "LL1 memory ren"), u_new.u_engine``n.ll1_read_enable, u_base.u_engine``n.ll1_read_enable) \
    for (int m = 0; m < 2; m++) \
      if (u_new.u_engine``n.ll1_read_enable[m]) \
        `SAME_INTERNAL($sformatf("engine %0d LL1 memory %0d raddr", n, m), u_new.u_engine``n.ll1_read_address[m], u_base.u_engine``n.ll1_read_address[m]) \
    `SAME_INTERNAL(`ENGINE_NAME(n, "coefficient bank ren"), u_new.u_engine``n.coef_read_enable, u_base.u_engine``n.coef_read_enable) \
    for (int m = 0; m < 4; m++) \
      if (u_new.u_engine``n.coef_read_enable[m]) \
        `SAME_INTERNAL($sformatf("engine %0d coefficient bank %0d raddr", n, m), u_new.u_engine``n.coef_read_address[7 * m +: 7], u_base.u_engine``n.coef_read_address[7 * m +: 7]) \
    `SAME_INTERNAL(`ENGINE_NAME(n, "output FIFO pair_count"), u_new.u_engine``n.u_coder.pair_count, u_base.u_engine``n.u_coder.pair_count) \
    if (u_new.u_engine``n.u_coder.pair_count > fifo_peak) \
      fifo_peak = u_new.u_engine``n.u_coder.pair_count; \
    `SAME_INTERNAL(`ENGINE_NAME(n, "rate chosen"), u_new.u_engine``n.u_coder.u_rate_ctrl.chosen, u_base.u_engine``n.u_coder.u_rate_ctrl.chosen) \
    `SAME_INTERNAL(`ENGINE_NAME(n, "rate block_bits"), u_new.u_engine``n.u_coder.u_rate_ctrl.block_bits, u_base.u_engine``n.u_coder.u_rate_ctrl.block_bits) \
    `SAME_INTERNAL(`ENGINE_NAME(n, "rate prev_len"), u_new.u_engine``n.u_coder.u_rate_ctrl.prev_len, u_base.u_engine``n.u_coder.u_rate_ctrl.prev_len) \
    if (u_base.u_engine``n.u_coder.u_rate_ctrl.decide_valid \
        && u_base.u_engine``n.u_coder.u_rate_ctrl.decide_len[NUM_STEPS-1] != 8'(MIN_GROUP_BITS)) \
      zero_length_misses++; \
    if (u_base.u_engine``n.u_coder.u_rate_ctrl.decide_valid \
        && u_base.u_engine``n.u_coder.u_rate_ctrl.chosen_index == IDX_BITS'(NUM_STEPS-1)) \
      zero_choices++;

  // Compare the top ports with the exemption
  // Bit 0 of an IRQ_ENABLE read is left out, and irq is held to the base copy's irq with the
  // IDLE term added.
`define TOP_AHB_CHECKS(data_name, field_name, irq_name) \
    if (enable_read) begin \
      `SAME(field_name, {ahb_hrdata[31:1], 1'b0}, {base_ahb_hrdata[31:1], 1'b0}) \
    end else begin \
      `SAME(data_name, ahb_hrdata, base_ahb_hrdata) \
    end \
    `SAME(irq_name, irq, expected_irq)

  // Compare between the edges
  // Both copies settle after the rising edge, so the falling edge sees the values that the next
  // rising edge samples.
  always @(negedge clk) begin
    compares++;
    `SAME("top rs_ready", rs_ready, base_rs_ready)
    `SAME("top axi_awvalid", axi_awvalid, base_axi_awvalid)
    `SAME("top axi_awid", axi_awid, base_axi_awid)
    `SAME("top axi_awaddr", axi_awaddr, base_axi_awaddr)
    `SAME("top axi_awlen", axi_awlen, base_axi_awlen)
    `SAME("top axi_awsize", axi_awsize, base_axi_awsize)
    `SAME("top axi_awburst", axi_awburst, base_axi_awburst)
    `SAME("top axi_awcache", axi_awcache, base_axi_awcache)
    `SAME("top axi_awprot", axi_awprot, base_axi_awprot)
    `SAME("top axi_wvalid", axi_wvalid, base_axi_wvalid)
    `SAME("top axi_wdata", axi_wdata, base_axi_wdata)
    `SAME("top axi_wstrb", axi_wstrb, base_axi_wstrb)
    `SAME("top axi_wlast", axi_wlast, base_axi_wlast)
    `SAME("top axi_bready", axi_bready, base_axi_bready)
    `SAME("top ahb_hreadyout", ahb_hreadyout, base_ahb_hreadyout)
    `SAME("top ahb_hresp", ahb_hresp, base_ahb_hresp)
    `TOP_AHB_CHECKS("top ahb_hrdata", "top ahb_hrdata, bit 0 left out", "top irq against base irq with the IDLE term")
    `SAME("top scan_out", scan_out, base_scan_out)
    `ENGINE_CHECKS(0)
    `ENGINE_CHECKS(1)
    `ENGINE_CHECKS(2)
    `ENGINE_CHECKS(3)
  end

  always @(negedge hclk) begin
    hclk_compares++;
    `SAME("top ahb_hreadyout (hclk)", ahb_hreadyout, base_ahb_hreadyout)
    `SAME("top ahb_hresp (hclk)", ahb_hresp, base_ahb_hresp)
    `TOP_AHB_CHECKS("top ahb_hrdata (hclk)", "top ahb_hrdata, bit 0 left out (hclk)", "top irq against base irq with the IDLE term (hclk)")
    if (enable_read) begin
      exempt_reads++;
      if (ahb_hrdata[0]) exempt_ones++;
    end
    if (idle_term && !base_irq) idle_irqs++;

    // Check the register side's own state
    `SAME_INTERNAL("IDLE", u_new.u_regs.idle_status, u_base.u_regs.idle_status)
    `SAME_INTERNAL("IRQ_ENABLE bits 3:1", u_new.u_regs.irq_enable[3:1], u_base.u_regs.irq_enable)
    `SAME_INTERNAL("IRQ_ENABLE bit 0 against the bus", u_new.u_regs.irq_enable[0], enable_bit0)
  end

  final begin
    $display("compare: %0d clk compares, %0d hclk compares, %0d input writes, %0d coefficient writes, %0d LL1 writes, %0d group compares",
             compares, hclk_compares, input_writes, coef_writes, ll1_writes, group_compares);
    $display("compare: %0d level 1 outputs, %0d level 2 outputs, %0d zero-candidate length misses, %0d zero candidates chosen",
             level1_outputs, level2_outputs, zero_length_misses, zero_choices);
    $display("compare: output FIFO peak of %0d pairs of %0d", fifo_peak, FIFO_WORDS / 2);
    $display("compare: %0d IRQ_ENABLE read compares with bit 0 exempt, %0d of them reading 1, %0d irq compares raised by IDLE alone",
             exempt_reads, exempt_ones, idle_irqs);
    $display("compare: fault %s applied in %0d hclk cycles", fault == "" ? "none" : fault, fault_cycles);
    $display("compare: %0d mismatches, %0d internal mismatches", mismatches, internal_mismatches);
  end
endmodule
