// Main-domain configuration copy
module fbc_config_copy
  import fbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_enable,
  input  logic [31:9]                         cfg_base,
  input  logic [6:0]                          cfg_attr,
  input  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip,
  output logic                                enable_seen,
  output logic                                enable_start,
  output logic [31:9]                         base,
  output logic [3:0]                          awcache,
  output logic [2:0]                          awprot,
  output logic [RECIP_BITS*(NUM_STEPS-1)-1:0] recip
);

  logic [2:0] enable_cycles;
  logic       copy_load;
  logic       copy_clk;

  // Synchronize the enable
  fbc_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable_seen)
  );

  // Count the cycles in which the enable has been seen high, up to four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_cycles <= '0;
    end else if (!enable_seen) begin
      enable_cycles <= '0;
    end else if (enable_cycles != 3'd4) begin
      enable_cycles <= enable_cycles + 3'd1;
    end
  end

  // Load the copy in the first cycle of a seen enable, and start in its fourth
  // The copy samples the hclk registers at the edge that ends the first cycle, two clk edges
  // after the synchronizer's first stage took the rise. An enable that the first stage still
  // holds two edges later was high at that sample, so the configuration had not yet been reset
  // by hresetn, which clears ENABLE and the configuration at one hclk edge. An enable that
  // hresetn cuts short is seen for at most three cycles where the hclk period is at most three
  // clk periods, and starts nothing. At a longer period it can be seen for a fourth cycle and
  // start one block, which goes out with the copy loaded before hresetn.
  assign copy_load = enable_seen & (enable_cycles == 3'd0);
  assign enable_start = enable_seen & (enable_cycles == 3'd3);

  // Gate the copy clock
  // The gate also opens during reset so that the synchronous reset reaches the copy.
  fbc_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  // Load the copy
  // The hclk registers are held data here. Writes change them only while ENABLE is 0, and
  // hresetn resets them at the edge at which it clears ENABLE, so they stand still from before
  // an enable rises until it falls, and the copy samples them while the enable is still high.
  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      base <= '0;
      awcache <= '0;
      awprot <= '0;
      recip <= '0;
    end else begin
      base <= cfg_base;
      awcache <= cfg_attr[3:0];
      awprot <= cfg_attr[6:4];
      recip <= cfg_recip;
    end
  end

endmodule
