// AHB-Lite control registers
module fbc_ahb_regs
  import fbc_pkg::*;
(
  input  logic                                hclk,
  input  logic                                hresetn,
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic [31:0]                         ahb_hrdata,
  output logic                                irq,
  input  logic                                main_idle,
  input  logic                                main_reset,
  input  logic                                main_bresp_err,
  input  logic                                main_frame_err,
  input  logic                                main_clear_ack,
  input  logic [15:0]                         main_count_gray,
  output logic                                cfg_enable,
  output logic [31:9]                         cfg_base,
  output logic [6:0]                          cfg_attr,
  output logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip,
  output logic                                clear_request,
  output logic [3:0]                          clear_mask,
  output logic [1:0]                          clear_written
);

  localparam int STEP_COUNT = NUM_STEPS - 1;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ERR_CLEAR = 10'h002;
  localparam logic [9:0] IRQ_ENABLE = 10'h003;
  localparam logic [9:0] BASE = 10'h004;
  localparam logic [9:0] AXI_ATTR = 10'h005;
  localparam logic [9:0] BLOCK_COUNT = 10'h006;
  localparam logic [9:0] INFO = 10'h007;
  localparam logic [9:0] STEP_FIRST = 10'h008;

  logic                             data_phase;
  logic                             data_write;
  logic [9:0]                       data_index;
  logic                             write_now;
  logic                             read_now;
  logic                             step_hit;
  logic [3:0]                       step_index;
  logic                             config_hit;
  logic                             config_open;
  logic                             enable_open;
  logic                             idle_seen;
  logic                             reset_seen;
  logic                             idle_status;
  logic                             bresp_seen;
  logic                             frame_seen;
  logic                             ack_seen;
  logic [15:0]                      gray_seen;
  logic [15:0]                      block_count;
  logic                             enable_pending;
  logic [2:0]                       disabled_cycles;
  logic                             pending_dropped;
  logic                             cfg_reject;
  logic [3:0]                       irq_enable;
  logic [1:0]                       clear_queue;
  logic                             clear_write;
  logic [1:0]                       clear_bits;
  logic [1:0]                       written_bits;
  logic                             clear_start;
  logic                             clear_busy;
  logic [STEP_COUNT-1:0][12:0]      step;
  logic [12:0]                      step_written;
  logic [5:0]                       status_bits;
  logic [31:0]                      read_value;

  // Synchronize the main-domain status
  fbc_sync #(
    .WIDTH (1)
  ) u_idle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_idle),
    .q     (idle_seen)
  );

  fbc_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_reset),
    .q     (reset_seen)
  );

  fbc_sync #(
    .WIDTH (1)
  ) u_bresp_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_bresp_err),
    .q     (bresp_seen)
  );

  fbc_sync #(
    .WIDTH (1)
  ) u_frame_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_frame_err),
    .q     (frame_seen)
  );

  fbc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_clear_ack),
    .q     (ack_seen)
  );

  fbc_sync #(
    .WIDTH (16)
  ) u_count_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_count_gray),
    .q     (gray_seen)
  );

  // Convert the block count to binary
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      block_count <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        block_count[i] <= ^(gray_seen >> i);
      end
    end
  end

  assign idle_status = idle_seen | reset_seen;

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_index <= ahb_haddr[11:2];
    end
  end

  assign write_now = data_phase & data_write & ahb_hready;
  assign read_now = data_phase & ~data_write;
  assign step_index = 4'(data_index - STEP_FIRST);
  assign step_hit = (data_index >= STEP_FIRST) && (data_index < STEP_FIRST + 10'(STEP_COUNT));
  assign config_hit = (data_index == BASE) | (data_index == AXI_ATTR) | step_hit;

  // Decide which writes are taken
  // A write that clears ENABLE also marks an enable pending. Right after rst_n ends, IDLE still
  // reads 1 through MAIN_RESET while the main domain may yet see the old ENABLE rise and load
  // its copy, so configuration writes are refused until the mark drops.
  assign config_open = ~cfg_enable & idle_status & ~enable_pending;
  assign enable_open = idle_status & ~enable_pending;

  // Clamp the written reciprocal to 1..4096
  always_comb begin
    if (ahb_hwdata[12:0] == 13'd0) begin
      step_written = 13'd1;
    end else if (ahb_hwdata[12:0] > 13'd4096) begin
      step_written = 13'd4096;
    end else begin
      step_written = ahb_hwdata[12:0];
    end
  end

  // Write the registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_enable <= 1'b0;
      enable_pending <= 1'b0;
      cfg_reject <= 1'b0;
      irq_enable <= '0;
      cfg_base <= '0;
      cfg_attr <= 7'h03;
      for (int i = 0; i < STEP_COUNT; i++) begin
        step[i] <= 13'(4096 >> ((6 * i) / (NUM_STEPS - 2)));
      end
    end else begin
      if (write_now && data_index == CTRL) begin
        if (!ahb_hwdata[0]) begin
          cfg_enable <= 1'b0;
        end else if (!cfg_enable && enable_open) begin
          cfg_enable <= 1'b1;
        end else if (!cfg_enable) begin
          cfg_reject <= 1'b1;
        end
      end
      if (write_now && data_index == CTRL && ahb_hwdata[0] && !cfg_enable && enable_open) begin
        enable_pending <= 1'b1;
      end else if (write_now && data_index == CTRL && !ahb_hwdata[0] && cfg_enable) begin
        enable_pending <= 1'b1;
      end else if (!idle_status || pending_dropped) begin
        enable_pending <= 1'b0;
      end
      if (write_now && config_hit && !config_open) begin
        cfg_reject <= 1'b1;
      end
      if (write_now && data_index == ERR_CLEAR && ahb_hwdata[3]) begin
        cfg_reject <= 1'b0;
      end
      if (write_now && data_index == IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[3:0];
      end
      if (write_now && config_open && data_index == BASE) begin
        cfg_base <= ahb_hwdata[31:9];
      end
      if (write_now && config_open && data_index == AXI_ATTR) begin
        cfg_attr <= ahb_hwdata[6:0];
      end
      for (int i = 0; i < STEP_COUNT; i++) begin
        if (write_now && config_open && step_hit && step_index == 4'(i)) begin
          step[i] <= step_written;
        end
      end
    end
  end

  // Drop the pending mark at the end of the eighth cycle with ENABLE low
  // An enable set and cleared while the main domain is in reset is never seen, so IDLE would
  // never fall. The main domain loads its copy two clk edges after its synchronizer's first
  // stage takes ENABLE high, so a load comes at most three clk cycles after ENABLE falls, and
  // eight cycles (20 ns) after it no copy load can follow and the mark is no longer needed.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      disabled_cycles <= '0;
    end else if (cfg_enable) begin
      disabled_cycles <= '0;
    end else if (disabled_cycles != 3'd7) begin
      disabled_cycles <= disabled_cycles + 3'd1;
    end
  end

  assign pending_dropped = ~cfg_enable & (disabled_cycles == 3'd7);

  // Run the error clear handshake
  // A write starts the request at once when no handshake runs, otherwise its bits wait in
  // the queue. The mask changes only while request and acknowledge are both low, so it is
  // stable whenever the main domain may sample it. Its upper half marks the bits that only
  // the queue holds, whose write may be older than the request by a whole handshake.
  assign clear_write = write_now && data_index == ERR_CLEAR;
  assign written_bits = clear_write ? ahb_hwdata[2:1] : 2'b00;
  assign clear_bits = clear_queue | written_bits;
  assign clear_start = ~clear_request & ~ack_seen & (clear_bits != 2'b00);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_queue <= '0;
      clear_request <= 1'b0;
      clear_mask <= '0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
      clear_mask <= {clear_queue & ~written_bits, clear_bits};
      clear_queue <= '0;
    end else begin
      clear_queue <= clear_bits;
      if (clear_request && ack_seen) begin
        clear_request <= 1'b0;
      end
    end
  end

  // Mark each write of an error bit
  // Each ERR_CLEAR write flips the toggle of every bit that it holds. The main domain restarts
  // that bit's record of events at the flip, so that a queued clear keeps only events that
  // came after its own write.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_written <= '0;
    end else begin
      clear_written <= clear_written ^ written_bits;
    end
  end

  assign clear_busy = clear_request | ack_seen | (|clear_queue);

  // Raise the interrupt
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |({cfg_reject, frame_seen, bresp_seen, idle_status} & irq_enable);
    end
  end

  // Read the registers
  assign status_bits = {clear_busy, reset_seen, cfg_reject, frame_seen, bresp_seen, idle_status};

  always_comb begin
    read_value = '0;
    case (data_index)
      CTRL: read_value[0] = cfg_enable;
      STATUS: read_value[5:0] = status_bits;
      IRQ_ENABLE: read_value[3:0] = irq_enable;
      BASE: read_value[31:9] = cfg_base;
      AXI_ATTR: read_value[6:0] = cfg_attr;
      BLOCK_COUNT: read_value[15:0] = block_count;
      INFO: read_value[3:0] = 4'(NUM_STEPS);
      default: begin
        for (int i = 0; i < STEP_COUNT; i++) begin
          if (step_hit && step_index == 4'(i)) begin
            read_value[12:0] = step[i];
          end
        end
      end
    endcase
  end

  assign ahb_hrdata = read_now ? read_value : 32'd0;

  // Pack the step table
  for (genvar i = 0; i < STEP_COUNT; i++) begin : g_step
    assign cfg_recip[RECIP_BITS*i +: RECIP_BITS] = step[i];
  end

endmodule
