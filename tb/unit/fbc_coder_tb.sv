// Coder unit testbench
`timescale 1ns / 1ps

module fbc_coder_tb;
  import fbc_pkg::*;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_EVENTS = 32 * MAX_BLOCKS;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Device under test
  logic                                start = 1'b0;
  logic                                start_slot = 1'b0;
  logic [15:0]                         start_tile = '0;
  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip;
  logic [3:0]                          coef_ren;
  logic [27:0]                         coef_raddr;
  logic [255:0]                        coef_rdata;
  logic                                drain = 1'b0;
  logic                                out_valid;
  logic [127:0]                        out_data;
  logic                                out_last;
  logic [15:0]                         out_tile;
  logic                                busy;

  fbc_coder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .start_slot (start_slot),
    .start_tile (start_tile),
    .cfg_recip  (cfg_recip),
    .coef_ren   (coef_ren),
    .coef_raddr (coef_raddr),
    .coef_rdata (coef_rdata),
    .drain      (drain),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_tile   (out_tile),
    .busy       (busy)
  );

  // Coefficient banks, read data registered like the memories
  logic [63:0] bank [4][128];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (coef_ren[p])
        coef_rdata[64*p +: 64] <= bank[p][coef_raddr[7*p +: 7]];
    end
  end

  // Vectors
  logic [31:0]  counts [3];
  logic [15:0]  recip_table [8];
  logic [47:0]  block_table [MAX_BLOCKS];
  logic [63:0]  coef_table [256*MAX_BLOCKS];
  logic [3:0]   candidate_table [128*MAX_BLOCKS];
  logic [179:0] event_table [MAX_EVENTS];
  int           block_count;
  int           event_count;
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/coder_unit/n4/reset_mixed_s1";
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/recip.hex"}, recip_table);
    $readmemh({vectors, "/blocks.hex"}, block_table);
    $readmemh({vectors, "/coefs.hex"}, coef_table);
    $readmemh({vectors, "/candidates.hex"}, candidate_table);
    $readmemh({vectors, "/events.hex"}, event_table);
    block_count = int'(counts[0]);
    event_count = int'(counts[1]);
    if (int'(counts[2]) != NUM_STEPS)
      $fatal(1, "vectors in %s are for NUM_STEPS %0d, the package has %0d", vectors, counts[2], NUM_STEPS);
    if (block_count > MAX_BLOCKS || event_count > MAX_EVENTS)
      $fatal(1, "too many blocks or words in %s", vectors);
    for (int i = 0; i < NUM_STEPS - 1; i++)
      cfg_recip[RECIP_BITS*i +: RECIP_BITS] = recip_table[i][RECIP_BITS-1:0];
    $display("fbc_coder_tb: %0d blocks, %0d output words, NUM_STEPS %0d, vectors %s", block_count, event_count,
             NUM_STEPS, vectors);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Inject one fault to see a check fail (+fault=NAME)
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
  end

  // Cycle count from the end of reset
  int cycle = 0;
  int next_block = 0;

  always @(posedge clk) begin
    if (rst_n)
      cycle <= cycle + 1;
  end

  // Start blocks on phase 0 and drain at phase 6
  always @(posedge clk) begin
    if (rst_n) begin
      start <= 1'b0;
      drain <= ((cycle + 1) % 8 == 6) && fault != "no_drain";
      if (fault == "double_drain" && (cycle + 1) % 8 == 7)
        drain <= 1'b1;
      if (fault == "tail_drain" && cycle + 1 > int'(block_table[0][47:16]) + 100
          && cycle + 1 < int'(block_table[0][47:16]) + 140)
        drain <= 1'b0;
      if (fault == "early_start" && next_block == 1 && cycle + 1 == int'(block_table[0][47:16]) + 64) begin
        start <= 1'b1;
        start_tile <= '0;
      end
      if (next_block < block_count && cycle + 1 == int'(block_table[next_block][47:16])) begin
        for (int p = 0; p < 4; p++) begin
          for (int w = 0; w < 64; w++)
            bank[p][64*(next_block % 2) + w] = coef_table[256*next_block + 64*p + w];
        end
        if (fault == "coef_range" && next_block == 0)
          bank[1][5][15:0] = 16'sd4096;
        start <= 1'b1;
        start_slot <= 1'(next_block % 2);
        start_tile <= block_table[next_block][15:0];
        next_block <= next_block + 1;
      end
    end
  end

  // Check decisions, words and busy
  int errors = 0;
  int decisions = 0;
  int words = 0;
  int block_words = 0;
  int blocks_done = 0;
  int last_event_cycle;

  // Cycle of each block's last word, from the expected output
  int last_word_cycle [MAX_BLOCKS];

  initial begin
    int block;
    wait (event_count > 0);
    block = 0;
    for (int e = 0; e < event_count; e++) begin
      if (event_table[e][128]) begin
        last_word_cycle[block] = int'(event_table[e][179:148]);
        block++;
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("fbc_coder_tb: ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_rate_ctrl.decide_valid) begin
        int block;
        int group;
        int due;
        int expected_candidate;
        block = decisions / 128;
        group = decisions % 128;
        due = int'(block_table[block][47:16]) + 8 + group;
        if (cycle != due)
          fail($sformatf("decision for block %0d group %0d in cycle %0d, due in %0d", block, group, cycle, due));
        expected_candidate = int'(candidate_table[decisions]);
        if (fault == "candidate" && decisions == 200)
          expected_candidate = expected_candidate ^ 1;
        if (int'(dut.u_rate_ctrl.chosen_index) != expected_candidate)
          fail($sformatf("block %0d group %0d chose candidate %0d, model %0d", block, group,
                         dut.u_rate_ctrl.chosen_index, expected_candidate));
        decisions++;
      end

      if (words < event_count) begin
        logic [179:0] expected;
        logic [127:0] expected_data;
        expected = event_table[words];
        expected_data = expected[127:0];
        if (fault == "word" && words == event_count / 2)
          expected_data[0] = ~expected_data[0];
        if (out_valid) begin
          if (cycle != int'(expected[179:148]))
            fail($sformatf("word %0d in cycle %0d, due in %0d", words, cycle, expected[179:148]));
          if (out_data != expected_data)
            fail($sformatf("word %0d is %032h, model %032h", words, out_data, expected_data));
          if (out_last != expected[128])
            fail($sformatf("word %0d has out_last %0d, model %0d", words, out_last, expected[128]));
          if (out_last && out_tile != expected[147:132])
            fail($sformatf("block %0d has tile %04h, model %04h", blocks_done, out_tile, expected[147:132]));
          words++;
          block_words++;
          if (out_last) begin
            $display("fbc_coder_tb: block %0d out, %0d words, cycle %0d, %0d errors so far", blocks_done,
                     block_words, cycle, errors);
            blocks_done++;
            block_words = 0;
          end
        end else if (cycle > int'(expected[179:148])) begin
          fail($sformatf("word %0d missing, due in cycle %0d", words, expected[179:148]));
          words++;
        end
      end else if (out_valid) begin
        fail("word beyond the model's output");
      end

      // Busy is registered: high from the cycle after start to the cycle after the block's last word
      begin
        bit expected_busy;
        expected_busy = 1'b0;
        for (int b = 0; b < block_count; b++) begin
          if (cycle > int'(block_table[b][47:16]) && cycle <= last_word_cycle[b] + 1)
            expected_busy = 1'b1;
        end
        if (busy != expected_busy)
          fail($sformatf("busy is %0d, expected %0d", busy, expected_busy));
      end
    end
  end

  // Track the output FIFO's fill in pairs and in words with the packer's (+min_fill=N pairs to reach)
  int fill_pairs = 0;
  int fill_words = 0;
  int fill_cycle = 0;
  int min_fill;

  initial begin
    if (!$value$plusargs("min_fill=%d", min_fill))
      min_fill = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.pair_count) > fill_pairs) begin
        fill_pairs = int'(dut.pair_count);
        fill_cycle = cycle;
      end
      if (int'(dut.held_total) > fill_words)
        fill_words = int'(dut.held_total);
    end
  end

  // Force the rate controller out of its bounds in one decision of block 1
  initial begin
    wait (rst_n);
    wait (block_count > 1);
    wait (cycle == int'(block_table[1][47:16]) + 8 + 50);
    if (fault == "no_candidate") begin
      force dut.u_rate_ctrl.len_fits = '0;
      @(posedge clk);
      release dut.u_rate_ctrl.len_fits;
    end
    if (fault == "over_budget") begin
      force dut.u_rate_ctrl.block_bits = 13'(BLOCK_BITS - 4);
      @(posedge clk);
      release dut.u_rate_ctrl.block_bits;
    end
    if (fault == "busy") begin
      force dut.busy = 1'b0;
      @(posedge clk);
      release dut.busy;
    end
  end

  // Hide a block start from the packer while the previous block is being padded
  always @(negedge clk) begin
    if (fault == "flush_collision" && dut.u_packer.flush && dut.u_packer.stage3_valid) begin
      force dut.u_packer.stage3_first = 1'b0;
      @(negedge clk);
      release dut.u_packer.stage3_first;
    end
  end

  // Finish after the last expected word
  initial begin
    wait (rst_n);
    wait (event_count > 0);
    last_event_cycle = int'(event_table[event_count-1][179:148]);
    wait (cycle == last_event_cycle + 40);
    if (words != event_count)
      fail($sformatf("%0d of %0d words seen", words, event_count));
    if (decisions != 128 * block_count)
      fail($sformatf("%0d of %0d decisions seen", decisions, 128 * block_count));
    if (busy)
      fail("busy still high after the last word");
    $display("fbc_coder_tb: FIFO fill %0d of %0d pairs (first in cycle %0d), %0d of %0d words with the packer's",
             fill_pairs, FIFO_WORDS / 2, fill_cycle, fill_words, FIFO_WORDS);
    if (fill_pairs < min_fill)
      fail($sformatf("FIFO fill %0d pairs, below the %0d pairs required", fill_pairs, min_fill));
    if (errors != 0)
      $fatal(1, "fbc_coder_tb: FAIL, %0d errors", errors);
    $display("fbc_coder_tb: PASS, %0d blocks, %0d decisions, %0d words", blocks_done, decisions, words);
    $finish;
  end

endmodule
