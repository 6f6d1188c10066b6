// Compression engine
module fbc_engine
  import fbc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 in_valid,
  input  logic [255:0]                         in_data,
  input  logic                                 in_last,
  input  logic [15:0]                          in_tile,
  output logic                                 in_free,
  input  logic                                 out_sync,
  input  logic                                 out_credit,
  output logic                                 out_valid,
  output logic [127:0]                         out_data,
  output logic                                 out_last,
  output logic [15:0]                          out_tile,
  input  logic [RECIP_BITS*(NUM_STEPS-1)-1:0]  cfg_recip,
  output logic                                 stat_busy,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out
);

  localparam int PERIOD = 128;
  // Coder cycle 0 comes this many cycles after the period start. The last
  // coefficient word of a block is written 40 cycles after its period ends,
  // in the cycle of the coder's start pulse, so the coder's first read finds it.
  localparam int CODER_LAG = 48;
  localparam int TRANSFORM_CYCLES = PERIOD + CODER_LAG;
  localparam int STAGING_SLOTS = 4;

  // Boundary registers
  logic                                reset_n;
  logic                                in_valid_q;
  logic [255:0]                        in_data_q;
  logic                                in_last_q;
  logic [15:0]                         in_tile_q;
  logic                                out_sync_q;
  logic                                out_credit_q;
  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip_q;

  // Reset synchronizer at the boundary
  // rst_n comes from the top's reset synchronizer. It is asserted asynchronously, so the engine is
  // in reset from the moment the chip's reset falls, before any clock edge, and released on the
  // second engine clock edge after rst_n rises.
  fbc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (reset_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
      out_sync_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_last_q <= in_last;
      out_sync_q <= out_sync;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_tile_q <= in_tile;
    cfg_recip_q <= cfg_recip;
  end

  assign scan_out = '0;

  // Engine phase, 0 while the registered out_sync is high
  logic [2:0] phase_count;
  logic [2:0] phase;
  logic       phase_valid;

  assign phase = out_sync_q ? 3'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_count <= '0;
      phase_valid <= 1'b0;
    end else begin
      phase_count <= phase + 3'd1;
      if (out_sync_q) begin
        phase_valid <= 1'b1;
      end
    end
  end

  // Input buffer
  logic             input_write_enable;
  logic [5:0]       input_write_address;
  logic [3:0][63:0] input_write_data;
  logic [3:0]       input_read_enable;
  logic [3:0][5:0]  input_read_address;
  logic [3:0][63:0] input_read_data;
  logic             input_block_ready;
  logic             input_read_slot;
  logic [15:0]      input_read_tile;
  logic             input_receiving;
  logic             input_occupied;
  logic             input_release;

  fbc_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (in_valid_q),
    .beat_data     (in_data_q),
    .beat_last     (in_last_q),
    .beat_tile     (in_tile_q),
    .release_slot  (input_release),
    .write_enable  (input_write_enable),
    .write_address (input_write_address),
    .write_data    (input_write_data),
    .block_ready   (input_block_ready),
    .read_slot     (input_read_slot),
    .read_tile     (input_read_tile),
    .receiving     (input_receiving),
    .occupied      (input_occupied)
  );

  for (genvar memory = 0; memory < 4; memory++) begin : g_input_memory
    fbc_rf64x64 u_memory (
      .clk   (clk),
      .ren   (input_read_enable[memory]),
      .raddr (input_read_address[memory]),
      .rdata (input_read_data[memory]),
      .wen   (input_write_enable),
      .waddr (input_write_address),
      .wdata (input_write_data[memory])
    );
  end

  // Block period scheduler
  logic        period_start;
  logic        transform_start;
  logic        coding_start;
  logic        period_running;
  logic [6:0]  period_count;
  logic        period_transform;
  logic        period_coding;
  logic        block_waiting;
  logic        waiting_slot;
  logic [15:0] waiting_tile;
  logic        next_coef_slot;
  logic [2:0]  staging_credits;
  logic        coder_start;
  logic        coder_slot;
  logic [15:0] coder_tile;

  // Start at phase 0 with work, no block half received, and a staging slot for a waiting block
  assign period_start = out_sync_q && !period_running && (input_block_ready || block_waiting) && !input_receiving && (!block_waiting || staging_credits != 3'd0);
  assign transform_start = period_start && input_block_ready;
  assign coding_start = period_start && block_waiting;
  assign input_release = period_running && period_transform && period_count == 7'(PERIOD - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_running <= 1'b0;
      period_count <= '0;
      period_transform <= 1'b0;
      period_coding <= 1'b0;
    end else if (period_start) begin
      period_running <= 1'b1;
      period_count <= 7'd1;
      period_transform <= input_block_ready;
      period_coding <= block_waiting;
    end else if (period_running) begin
      period_count <= period_count + 7'd1;
      if (period_count == 7'(PERIOD - 1)) begin
        period_running <= 1'b0;
      end
    end
  end

  // Hand the transformed block to the coder in the next period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_waiting <= 1'b0;
      next_coef_slot <= 1'b0;
    end else if (period_start) begin
      block_waiting <= input_block_ready;
      if (input_block_ready) begin
        next_coef_slot <= !next_coef_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transform_start) begin
      waiting_slot <= next_coef_slot;
      waiting_tile <= input_read_tile;
    end
    if (coding_start) begin
      coder_slot <= waiting_slot;
      coder_tile <= waiting_tile;
    end
  end

  // Pulse start 8 cycles before coder cycle 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coder_start <= 1'b0;
    end else begin
      coder_start <= period_running && period_coding && period_count == 7'(CODER_LAG - 9);
    end
  end

  // Staging credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_credits <= 3'(STAGING_SLOTS);
    end else if (coding_start && !out_credit_q) begin
      staging_credits <= staging_credits - 3'd1;
    end else if (out_credit_q && !coding_start) begin
      staging_credits <= staging_credits + 3'd1;
    end
  end

  // Transform clock, on from a possible start until the block's coefficients are written
  logic [7:0] transform_window;
  logic       transform_enable;
  logic       transform_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transform_window <= '0;
    end else if (transform_start) begin
      transform_window <= 8'(TRANSFORM_CYCLES);
    end else if (transform_window != 8'd0) begin
      transform_window <= transform_window - 8'd1;
    end
  end

  assign transform_enable = transform_window != 8'd0 || (out_sync_q && !period_running) || !reset_n;

  fbc_clock_gate u_transform_gate (
    .clk     (clk),
    .enable  (transform_enable),
    .scan_en (scan_en),
    .gclk    (transform_clock)
  );

  // Wavelet level 1
  logic             level1_valid;
  logic [2:0]       level1_row;
  logic [2:0]       level1_column;
  logic             level1_block;
  logic [3:0][10:0] level1_hl;
  logic [3:0][10:0] level1_lh;
  logic [3:0][10:0] level1_hh;
  logic             ll1_next_valid;
  logic [2:0]       ll1_next_row;
  logic [2:0]       ll1_next_column;
  logic             ll1_next_block;
  logic [1:0]       ll1_write_enable;
  logic [5:0]       ll1_write_address;
  logic [63:0]      ll1_write_data;
  logic             level1_busy;

  fbc_wavelet_level1 u_level1 (
    .clk               (transform_clock),
    .rst_n             (reset_n),
    .start             (transform_start),
    .start_input_slot  (input_read_slot),
    .start_block       (next_coef_slot),
    .read_enable       (input_read_enable),
    .read_address      (input_read_address),
    .read_data         (input_read_data),
    .coef_valid        (level1_valid),
    .coef_row          (level1_row),
    .coef_column       (level1_column),
    .coef_block        (level1_block),
    .coef_hl           (level1_hl),
    .coef_lh           (level1_lh),
    .coef_hh           (level1_hh),
    .ll1_next_valid    (ll1_next_valid),
    .ll1_next_row      (ll1_next_row),
    .ll1_next_column   (ll1_next_column),
    .ll1_next_block    (ll1_next_block),
    .ll1_write_enable  (ll1_write_enable),
    .ll1_write_address (ll1_write_address),
    .ll1_write_data    (ll1_write_data),
    .busy              (level1_busy)
  );

  // LL1 buffer, even rows in memory 0 and odd rows in memory 1
  logic [1:0]       ll1_read_enable;
  logic [1:0][5:0]  ll1_read_address;
  logic [1:0][63:0] ll1_read_data;

  for (genvar memory = 0; memory < 2; memory++) begin : g_ll1_memory
    fbc_rf64x64 u_memory (
      .clk   (clk),
      .ren   (ll1_read_enable[memory]),
      .raddr (ll1_read_address[memory]),
      .rdata (ll1_read_data[memory]),
      .wen   (ll1_write_enable[memory]),
      .waddr (ll1_write_address),
      .wdata (ll1_write_data)
    );
  end

  // Wavelet level 2
  logic             level2_valid;
  logic [1:0]       level2_row;
  logic [1:0]       level2_column;
  logic             level2_block;
  logic [3:0][12:0] level2_ll;
  logic [3:0][12:0] level2_hl;
  logic [3:0][12:0] level2_lh;
  logic [3:0][12:0] level2_hh;
  logic             level2_busy;

  fbc_wavelet_level2 u_level2 (
    .clk               (transform_clock),
    .rst_n             (reset_n),
    .ll1_next_valid    (ll1_next_valid),
    .ll1_next_row      (ll1_next_row),
    .ll1_next_column   (ll1_next_column),
    .ll1_next_block    (ll1_next_block),
    .even_read_enable  (ll1_read_enable[0]),
    .even_read_address (ll1_read_address[0]),
    .even_read_data    (ll1_read_data[0]),
    .odd_read_enable   (ll1_read_enable[1]),
    .odd_read_address  (ll1_read_address[1]),
    .odd_read_data     (ll1_read_data[1]),
    .coef_valid        (level2_valid),
    .coef_row          (level2_row),
    .coef_column       (level2_column),
    .coef_block        (level2_block),
    .coef_ll           (level2_ll),
    .coef_hl           (level2_hl),
    .coef_lh           (level2_lh),
    .coef_hh           (level2_hh),
    .busy              (level2_busy)
  );

  // Coefficient banks, one per plane
  logic             coef_write_enable;
  logic [6:0]       coef_write_address;
  logic [3:0][63:0] coef_write_data;
  logic             coef_write_busy;
  logic [3:0]       coef_read_enable;
  logic [27:0]      coef_read_address;
  logic [255:0]     coef_read_data;

  fbc_coef_write u_coef_write (
    .clk           (transform_clock),
    .rst_n         (reset_n),
    .level1_valid  (level1_valid),
    .level1_row    (level1_row),
    .level1_column (level1_column),
    .level1_block  (level1_block),
    .level1_hl     (level1_hl),
    .level1_lh     (level1_lh),
    .level1_hh     (level1_hh),
    .level2_valid  (level2_valid),
    .level2_row    (level2_row),
    .level2_column (level2_column),
    .level2_block  (level2_block),
    .level2_ll     (level2_ll),
    .level2_hl     (level2_hl),
    .level2_lh     (level2_lh),
    .level2_hh     (level2_hh),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .busy          (coef_write_busy)
  );

  for (genvar plane = 0; plane < 4; plane++) begin : g_coef_bank
    fbc_rf128x64 u_memory (
      .clk   (clk),
      .ren   (coef_read_enable[plane]),
      .raddr (coef_read_address[7 * plane +: 7]),
      .rdata (coef_read_data[64 * plane +: 64]),
      .wen   (coef_write_enable),
      .waddr (coef_write_address),
      .wdata (coef_write_data[plane])
    );
  end

  // Coder
  logic         drain;
  logic         coder_out_valid;
  logic [127:0] coder_out_data;
  logic         coder_out_last;
  logic [15:0]  coder_out_tile;
  logic         coder_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= 1'b0;
    end else begin
      drain <= phase_valid && phase == 3'd5;
    end
  end

  fbc_coder u_coder (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .start      (coder_start),
    .start_slot (coder_slot),
    .start_tile (coder_tile),
    .cfg_recip  (cfg_recip_q),
    .coef_ren   (coef_read_enable),
    .coef_raddr (coef_read_address),
    .coef_rdata (coef_read_data),
    .drain      (drain),
    .out_valid  (coder_out_valid),
    .out_data   (coder_out_data),
    .out_last   (coder_out_last),
    .out_tile   (coder_out_tile),
    .busy       (coder_busy)
  );

  // Output words come straight from the coder's output registers, which hold
  // the drained pair at phases 7 and 0 as the staging writer's slots expect.
  assign out_valid = coder_out_valid;
  assign out_last = coder_out_last;
  assign out_data = coder_out_data;
  assign out_tile = coder_out_tile;

  // Dispatcher credit and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_free <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      in_free <= input_release;
      stat_busy <= in_valid_q || input_occupied || period_running || block_waiting || transform_window != 8'd0 || coder_start || coder_busy || out_valid;
    end
  end

  // Block numbers for the coefficient hand-over check
  logic [7:0]             transform_count;
  logic [7:0]             coding_count;
  logic [1:0][7:0]        coding_block;
  logic [1:0][7:0]        slot_block;
  logic [127:0]           word_written;
  logic [127:0][7:0]      word_block;
  logic [3:0][127:0]      word_read;
  logic [3:0][6:0]        read_address;
  logic [3:0]             read_same_word;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      read_address[plane] = coef_read_address[7 * plane +: 7];
      read_same_word[plane] = coef_read_enable[plane] && read_address[plane] == coef_write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transform_count <= '0;
      coding_count <= '0;
      coding_block <= '0;
      word_written <= '0;
      word_read <= '0;
    end else begin
      if (transform_start) begin
        slot_block[next_coef_slot] <= transform_count;
        transform_count <= transform_count + 8'd1;
      end
      // Reads of a block run past the next start pulse, so track the block per slot
      if (coder_start) begin
        coding_block[coder_slot] <= coding_count;
        coding_count <= coding_count + 8'd1;
      end
      for (int plane = 0; plane < 4; plane++) begin
        if (coef_read_enable[plane]) begin
          word_read[plane][read_address[plane]] <= 1'b1;
        end
      end
      // A write in the same cycle as a read leaves the old word read, the new one unread
      if (coef_write_enable) begin
        word_written[coef_write_address] <= 1'b1;
        word_block[coef_write_address] <= slot_block[coef_write_address[6]];
        for (int plane = 0; plane < 4; plane++) begin
          word_read[plane][coef_write_address] <= 1'b0;
        end
      end
    end
  end

  // R1: the coder reads its own block, and a word is only rewritten once the coder has read it
  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      for (int plane = 0; plane < 4; plane++) begin
        if (coef_read_enable[plane]) begin
          assert (word_written[read_address[plane]] && word_block[read_address[plane]] == coding_block[read_address[plane][6]])
            else $error("R1: plane %0d word %0d read for block %0d but holds block %0d", plane, read_address[plane], coding_block[read_address[plane][6]], word_block[read_address[plane]]);
        end
        if (coef_write_enable && word_written[coef_write_address]) begin
          assert (word_read[plane][coef_write_address] || read_same_word[plane])
            else $error("R1: plane %0d word %0d of block %0d overwritten before the coder read it", plane, coef_write_address, word_block[coef_write_address]);
        end
      end
    end
  end

  // Transform clock off only with the transform idle and its memory ports quiet
  always @(posedge clk) begin
    if (reset_n === 1'b1 && !transform_enable) begin
      assert (!level1_busy && !level2_busy && !coef_write_busy)
        else $error("engine: transform clock stopped while the wavelet was busy");
      assert (input_read_enable == 4'd0 && ll1_read_enable == 2'd0 && ll1_write_enable == 2'd0 && !coef_write_enable)
        else $error("engine: transform clock stopped with a memory access pending");
    end
  end

  // Staging credits within the slots
  // In four-state simulation the engine's reset can read 1 for one cycle before it first reads
  // 0, while the count is still unknown, so the check also waits for a known sampled reset.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (reset_n !== 1'bx) -> (staging_credits <= 3'(STAGING_SLOTS)))
    else $error("engine: more staging credits than staging slots");

endmodule
