// Engine front-end testbench
module fbc_engine_front_tb;
  import fbc_pkg::*;

  localparam int MAX_BLOCKS = 256;

  logic         clk;
  logic         rst_n;
  logic         engine_rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic [15:0]  in_tile;
  logic         in_free;
  logic         out_sync;
  logic         out_credit;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [15:0]  out_tile;
  logic         stat_busy;
  logic [3:0]   scan_out;
  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip;

  fbc_engine dut (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_tile    (in_tile),
    .in_free    (in_free),
    .out_sync   (out_sync),
    .out_credit (out_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_tile   (out_tile),
    .cfg_recip  (cfg_recip),
    .stat_busy  (stat_busy),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Run settings
  int block_total;
  int beat_gap_percent;
  int block_gap_max;
  int credit_delay;
  int sync_offset;
  string fault;
  int errors;
  int cycle;

  // Tiles and expected coefficient words
  string       tile_file;
  string       coef_file;
  string       expect_file;
  int          file_tiles;
  logic [255:0] file_beats [MAX_BLOCKS * 32];
  logic [63:0]  model_words [MAX_BLOCKS * 256];
  logic [127:0] expect_beats [MAX_BLOCKS * 32];
  logic [31:0] tile_pixels [MAX_BLOCKS][256];
  logic [63:0] expect_words [MAX_BLOCKS][4][64];
  int          work [16][16];
  int          line_in [16];
  int          line_out [16];

  function automatic logic [31:0] rgba(int red, int green, int blue, int alpha);
    return {8'(alpha), 8'(blue), 8'(green), 8'(red)};
  endfunction

  // Make tile n from the tile file, or fixed patterns first and then noise
  task automatic make_tile(input int n);
    int kind;
    if (file_tiles > 0) begin
      for (int beat = 0; beat < 32; beat++) begin
        for (int i = 0; i < 8; i++) begin
          tile_pixels[n][16 * (beat >> 1) + 8 * (beat & 1) + i] = file_beats[32 * (n % file_tiles) + beat][32 * i +: 32];
        end
      end
      return;
    end
    kind = n % 16;
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        logic [31:0] pixel;
        case (kind)
          0: pixel = rgba(0, 0, 0, 0);
          1: pixel = rgba(255, 255, 255, 255);
          2: pixel = rgba(255, 0, 0, 255);
          3: pixel = ((x + y) % 2 == 0) ? rgba(255, 0, 0, 255) : rgba(0, 255, 255, 0);
          4: pixel = ((x + y) % 2 == 0) ? rgba(255, 255, 255, 0) : rgba(0, 0, 0, 255);
          5: pixel = ((x + y) % 2 == 0) ? rgba(0, 255, 0, 255) : rgba(255, 0, 255, 0);
          6: pixel = rgba(16 * x, 16 * y, (x * y) % 256, 255 - 8 * (x + y));
          7: pixel = (x % 2 == 0) ? rgba(255, 0, 255, 255) : rgba(0, 255, 0, 0);
          8: pixel = (y % 2 == 0) ? rgba(0, 0, 255, 0) : rgba(255, 255, 0, 255);
          9: pixel = (y < 8) ? rgba(40, 80, 120, 255) : $urandom;
          10: pixel = ((x / 4 + y / 4) % 2 == 0) ? rgba(255, 255, 255, 255) : rgba(0, 0, 0, 0);
          11: pixel = (x == y || x == 15 - y) ? rgba(255, 0, 0, 0) : rgba(0, 255, 255, 255);
          default: pixel = $urandom;
        endcase
        tile_pixels[n][16 * y + x] = pixel;
      end
    end
  endtask

  // One 5/3 lifting pass over line_in[0..length-1]: low half then high half
  task automatic lift_line(input int length);
    int detail [8];
    int half;
    int right;
    int left;
    half = length / 2;
    for (int i = 0; i < half; i++) begin
      right = (2 * i + 2 < length) ? line_in[2 * i + 2] : line_in[length - 2];
      detail[i] = line_in[2 * i + 1] - ((line_in[2 * i] + right) >>> 1);
    end
    for (int i = 0; i < half; i++) begin
      left = (i == 0) ? detail[0] : detail[i - 1];
      line_out[i] = line_in[2 * i] + ((left + detail[i] + 2) >>> 2);
      line_out[half + i] = detail[i];
    end
  endtask

  // One 2-D level over work[0..length-1][0..length-1], columns first
  task automatic lift_level(input int length);
    for (int x = 0; x < length; x++) begin
      for (int y = 0; y < length; y++) line_in[y] = work[y][x];
      lift_line(length);
      for (int y = 0; y < length; y++) work[y][x] = line_out[y];
    end
    for (int y = 0; y < length; y++) begin
      for (int x = 0; x < length; x++) line_in[x] = work[y][x];
      lift_line(length);
      for (int x = 0; x < length; x++) work[y][x] = line_out[x];
    end
  endtask

  function automatic logic [63:0] pack_word(int c0, int c1, int c2, int c3);
    return {16'(c3), 16'(c2), 16'(c1), 16'(c0)};
  endfunction

  // Reference: colour transform, two wavelet levels, coefficient bank words
  task automatic make_expect(input int n);
    int red, green, blue, alpha, co, mid, cg, luma, value;
    for (int plane = 0; plane < 4; plane++) begin
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          red = tile_pixels[n][16 * y + x][7:0];
          green = tile_pixels[n][16 * y + x][15:8];
          blue = tile_pixels[n][16 * y + x][23:16];
          alpha = tile_pixels[n][16 * y + x][31:24];
          co = red - blue;
          mid = blue + (co >>> 1);
          cg = green - mid;
          luma = mid + (cg >>> 1);
          case (plane)
            0: value = luma;
            1: value = co;
            2: value = cg;
            default: value = alpha;
          endcase
          work[y][x] = value;
        end
      end
      lift_level(16);
      lift_level(8);
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          if (work[y][x] > 4095 || work[y][x] < -4095) begin
            $error("reference: coefficient %0d out of range in tile %0d", work[y][x], n);
          end
        end
      end
      for (int row = 0; row < 4; row++) begin
        expect_words[n][plane][row] = pack_word(work[row][0], work[row][1], work[row][2], work[row][3]);
        expect_words[n][plane][4 + row] = pack_word(work[row][4], work[row][5], work[row][6], work[row][7]);
        expect_words[n][plane][8 + row] = pack_word(work[4 + row][0], work[4 + row][1], work[4 + row][2], work[4 + row][3]);
        expect_words[n][plane][12 + row] = pack_word(work[4 + row][4], work[4 + row][5], work[4 + row][6], work[4 + row][7]);
      end
      for (int row = 0; row < 8; row++) begin
        for (int half = 0; half < 2; half++) begin
          expect_words[n][plane][16 + 2 * row + half] = pack_word(work[row][8 + 4 * half], work[row][9 + 4 * half], work[row][10 + 4 * half], work[row][11 + 4 * half]);
          expect_words[n][plane][32 + 2 * row + half] = pack_word(work[8 + row][4 * half], work[8 + row][1 + 4 * half], work[8 + row][2 + 4 * half], work[8 + row][3 + 4 * half]);
          expect_words[n][plane][48 + 2 * row + half] = pack_word(work[8 + row][8 + 4 * half], work[8 + row][9 + 4 * half], work[8 + row][10 + 4 * half], work[8 + row][11 + 4 * half]);
        end
      end
    end
  endtask

  function automatic logic [255:0] beat_of(int n, int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = tile_pixels[n][16 * (beat >> 1) + 8 * (beat & 1) + i];
    end
    return data;
  endfunction

  // Dispatcher model with two input credits
  int credits;
  int sent_blocks;
  int beat_index;
  int gap;

  always @(posedge clk) begin
    in_valid <= 1'b0;
    in_last <= 1'b0;
    if (!rst_n) begin
      credits = (fault == "input_credit") ? 3 : 2;
      sent_blocks = 0;
      beat_index = 0;
      gap = 0;
    end else begin
      if (in_free) credits = credits + 1;
      if (gap > 0) begin
        gap = gap - 1;
      end else if (sent_blocks < block_total && (beat_index > 0 || credits > 0)) begin
        if (beat_index == 0) credits = credits - 1;
        in_valid <= 1'b1;
        in_data <= beat_of(sent_blocks, beat_index);
        in_last <= beat_index == 31 || (fault == "in_last" && sent_blocks == 2 && beat_index == 5);
        in_tile <= 16'(sent_blocks + 16'h100);
        beat_index = beat_index + 1;
        if (beat_index == 32) begin
          beat_index = 0;
          sent_blocks = sent_blocks + 1;
          gap = (block_gap_max > 0) ? $urandom_range(block_gap_max) : 0;
        end else if (beat_gap_percent > 0 && $urandom_range(99) < beat_gap_percent) begin
          gap = $urandom_range(3) + 1;
        end
      end
      if (credits > 2) begin
        $error("dispatcher: more than two input credits");
        errors++;
      end
    end
  end

  // Phase reference every 8 cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      out_sync <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      out_sync <= (cycle % 8) == sync_offset;
    end
  end

  // Staging slot returned a fixed delay after the block's last word
  int credit_due [$];

  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (rst_n) begin
      if (out_valid && out_last) credit_due.push_back(cycle + credit_delay);
      if (fault == "staging_credit" && cycle >= 100 && cycle < 110) begin
        out_credit <= 1'b1;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        out_credit <= 1'b1;
      end
    end
  end

  // Coefficient writes against the reference
  int slot_blocks [2];
  int write_block [2];
  int writes_done [MAX_BLOCKS];
  int last_write_cycle [MAX_BLOCKS];
  int word_write_cycle [4][128];
  int word_read_cycle [4][128];
  int overwrite_margin;
  int read_margin;
  int reads_done [MAX_BLOCKS];

  always @(negedge clk) begin
    if (rst_n && dut.coef_write_enable) begin
      int slot, word, block;
      slot = dut.coef_write_address[6];
      word = dut.coef_write_address[5:0];
      if (word == 16) begin
        write_block[slot] = slot + 2 * slot_blocks[slot];
        slot_blocks[slot] = slot_blocks[slot] + 1;
      end
      block = write_block[slot];
      writes_done[block] = writes_done[block] + 1;
      for (int plane = 0; plane < 4; plane++) begin
        if (word_read_cycle[plane][dut.coef_write_address] >= 0 && cycle - word_read_cycle[plane][dut.coef_write_address] < overwrite_margin) begin
          overwrite_margin = cycle - word_read_cycle[plane][dut.coef_write_address];
        end
        word_write_cycle[plane][dut.coef_write_address] = cycle;
      end
      last_write_cycle[block] = cycle;
      for (int plane = 0; plane < 4; plane++) begin
        if (dut.coef_write_data[plane] !== expect_words[block][plane][word]) begin
          $error("write: block %0d plane %0d word %0d is %h, expected %h", block, plane, word, dut.coef_write_data[plane], expect_words[block][plane][word]);
          errors++;
        end
      end
    end
  end

  // Coder reads against the reference
  int          coding_index;
  int          coding_cycle [MAX_BLOCKS];
  int          transform_cycle [MAX_BLOCKS];
  int          transform_index;
  logic [3:0]  read_pending;
  logic [27:0] read_address;

  always @(negedge clk) begin
    if (!rst_n) begin
      coding_index = -1;
      transform_index = 0;
      read_pending = '0;
    end else begin
      // Block n is coded from slot n mod 2, and its last reads may follow the next start
      for (int plane = 0; plane < 4; plane++) begin
        if (read_pending[plane]) begin
          int word, slot, block;
          word = read_address[7 * plane +: 6];
          slot = read_address[7 * plane + 6];
          if (cycle - 1 - word_write_cycle[plane][read_address[7 * plane +: 7]] < read_margin) begin
            read_margin = cycle - 1 - word_write_cycle[plane][read_address[7 * plane +: 7]];
          end
          word_read_cycle[plane][read_address[7 * plane +: 7]] = cycle - 1;
          block = (coding_index % 2 == slot) ? coding_index : coding_index - 1;
          if (block < 0) begin
            $error("read: slot %0d read before its block started coding", slot);
            errors++;
          end else begin
            reads_done[block] = reads_done[block] + 1;
            if (dut.coef_read_data[64 * plane +: 64] !== expect_words[block][plane][word]) begin
              $error("read: block %0d plane %0d word %0d is %h, expected %h", block, plane, word, dut.coef_read_data[64 * plane +: 64], expect_words[block][plane][word]);
              errors++;
            end
          end
        end
      end
      read_pending = dut.coef_read_enable;
      read_address = dut.coef_read_address;
      if (dut.coder_start) begin
        coding_index = coding_index + 1;
        coding_cycle[coding_index] = cycle;
        if (dut.coder_tile !== 16'(coding_index + 16'h100)) begin
          $error("coder start: tile %h for block %0d", dut.coder_tile, coding_index);
          errors++;
        end
      end
      if (dut.transform_start) begin
        transform_cycle[transform_index] = cycle;
        transform_index = transform_index + 1;
      end
    end
  end

  // Use the model's coefficient words where given, after checking them against the own reference
  task automatic take_model_words(input int n);
    for (int plane = 0; plane < 4; plane++) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] model;
        model = model_words[256 * (n % file_tiles) + 64 * plane + word];
        if (model !== expect_words[n][plane][word]) begin
          $error("reference: tile %0d plane %0d word %0d is %h in the model, %h here", n, plane, word, model, expect_words[n][plane][word]);
          errors++;
        end
        expect_words[n][plane][word] = model;
      end
    end
  endtask

  // Coded words against the model, byte-reversed onto the bus
  int output_block;
  int output_word;
  int output_words_checked;

  function automatic logic [127:0] bus_order(logic [127:0] word);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[8 * i +: 8] = word[8 * (15 - i) +: 8];
    end
    return beat;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      output_block = 0;
      output_word = 0;
      output_words_checked = 0;
    end else if (out_valid) begin
      if (expect_file != "") begin
        if (output_word > 31 || bus_order(out_data) !== expect_beats[32 * (output_block % file_tiles) + output_word]) begin
          $error("output: block %0d word %0d is %h, expected %h", output_block, output_word, out_data, bus_order(expect_beats[32 * (output_block % file_tiles) + output_word]));
          errors++;
        end
        output_words_checked++;
      end
      output_word++;
      if (out_last) begin
        if (out_tile !== 16'(output_block + 16'h100)) begin
          $error("output: block %0d ends with tile %h", output_block, out_tile);
          errors++;
        end
        if (expect_file != "") begin
          for (int word = output_word; word < 32; word++) begin
            if (expect_beats[32 * (output_block % file_tiles) + word] !== '0) begin
              $error("output: block %0d ended after %0d words, the model has more", output_block, output_word);
              errors++;
              break;
            end
          end
        end
        if (output_block % 8 == 7) $display("front: block %0d out, %0d words", output_block, output_word);
        output_block++;
        output_word = 0;
      end
    end
  end

  // Schedule rules seen from the ports: no period starts while a block is partly received,
  // and no coding starts without a staging slot
  int registered_beats;
  int staging_credits;

  always @(negedge clk) begin
    if (!rst_n) begin
      registered_beats = 0;
      staging_credits = 4;
    end else begin
      if (dut.period_start && (registered_beats % 32 != 0 || dut.in_valid_q)) begin
        $error("schedule: period started with %0d beats of a block received", registered_beats % 32);
        errors++;
      end
      if (dut.in_valid_q) registered_beats++;
      if (dut.coding_start) staging_credits--;
      if (dut.out_credit_q) staging_credits++;
      if (staging_credits < 0) begin
        $error("schedule: coding started without a staging slot");
        errors++;
      end
    end
  end

  // Faults for the probes of the checks, each aimed at one check
  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "") begin
      $display("front: injecting fault %s", fault);
      wait (rst_n === 1'b1);
      case (fault)
        "coef_word": begin
          expect_words[3][0][20] = expect_words[3][0][20] ^ 64'd1;
        end
        "drop_write": begin
          wait (transform_index == 4);
          @(negedge clk iff (dut.coef_write_enable && dut.coef_write_address[5:0] == 6'd15));
          force dut.coef_write_enable = 1'b0;
          @(negedge clk);
          release dut.coef_write_enable;
        end
        "skip_read": begin
          wait (coding_index == 2);
          repeat (20) @(negedge clk);
          force dut.coef_read_enable = 4'd0;
          repeat (20) @(negedge clk);
          release dut.coef_read_enable;
        end
        "magnitude": begin
          wait (transform_index == 3);
          @(negedge clk iff dut.coef_write_enable);
          force dut.u_coef_write.write_data = {4{64'h0000_0000_0000_1000}};
          @(negedge clk);
          release dut.u_coef_write.write_data;
        end
        "clock_gate": begin
          wait (transform_index == 3);
          repeat (20) @(negedge clk);
          force dut.transform_window = 8'd0;
          repeat (2) @(negedge clk);
          release dut.transform_window;
        end
        "receiving": begin
          force dut.input_receiving = 1'b0;
        end
        "staging": begin
          force dut.staging_credits = 3'd4;
        end
        default: begin
        end
      endcase
    end
  end

  // Main sequence
  initial begin
    int timeout;
    int file_handle;
    int file_lines;
    string file_line;
    int closest;
    int widest;
    int latest;
    if (!$value$plusargs("blocks=%d", block_total)) block_total = 24;
    if (!$value$plusargs("beat_gap=%d", beat_gap_percent)) beat_gap_percent = 0;
    if (!$value$plusargs("block_gap=%d", block_gap_max)) block_gap_max = 0;
    if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 20;
    if (!$value$plusargs("sync_offset=%d", sync_offset)) sync_offset = 3;
    if (block_total > MAX_BLOCKS) block_total = MAX_BLOCKS;
    if (!$value$plusargs("tiles=%s", tile_file)) tile_file = "";
    if (!$value$plusargs("coef=%s", coef_file)) coef_file = "";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "";
    errors = 0;

    // Step reciprocals, the reset table or 4095 >> i
    for (int i = 0; i < NUM_STEPS - 1; i++) begin
      if ($test$plusargs("alt_steps")) begin
        cfg_recip[RECIP_BITS * i +: RECIP_BITS] = RECIP_BITS'(4095 >> i);
      end else begin
        cfg_recip[RECIP_BITS * i +: RECIP_BITS] = RECIP_BITS'(4096 >> ((6 * i) / (NUM_STEPS - 2)));
      end
    end

    // Load the vector files
    file_tiles = 0;
    file_lines = 0;
    if (tile_file != "") begin
      // Count the beats by lines, since a two-state simulator fills the rest of the array with zeros
      file_handle = $fopen(tile_file, "r");
      if (file_handle == 0) $fatal(1, "front: cannot open %s", tile_file);
      while ($fgets(file_line, file_handle) > 0) begin
        if (file_line.len() >= 64) file_lines++;
      end
      $fclose(file_handle);
      file_tiles = file_lines / 32;
      if (file_tiles > MAX_BLOCKS) file_tiles = MAX_BLOCKS;
      $readmemh(tile_file, file_beats);
      $display("front: %0d tiles from %s", file_tiles, tile_file);
      if (file_tiles == 0) begin
        $fatal(1, "front: no tiles in %s", tile_file);
      end
    end
    if (coef_file != "") begin
      if (file_tiles == 0) $fatal(1, "front: +coef needs +tiles");
      $readmemh(coef_file, model_words);
    end
    if (expect_file != "") begin
      if (file_tiles == 0) $fatal(1, "front: +expect needs +tiles");
      $readmemh(expect_file, expect_beats);
    end
    $display("front: %0d blocks, beat gaps %0d%%, block gaps up to %0d, credit delay %0d", block_total, beat_gap_percent, block_gap_max, credit_delay);
    for (int n = 0; n < block_total; n++) begin
      make_tile(n);
      make_expect(n);
      if (coef_file != "") take_model_words(n);
      writes_done[n] = 0;
      reads_done[n] = 0;
    end
    slot_blocks[0] = 0;
    slot_blocks[1] = 0;
    overwrite_margin = 1 << 30;
    read_margin = 1 << 30;
    for (int plane = 0; plane < 4; plane++) begin
      for (int word = 0; word < 128; word++) begin
        word_write_cycle[plane][word] = -1000;
        word_read_cycle[plane][word] = -1;
      end
    end
    write_block[0] = 0;
    write_block[1] = 1;

    rst_n = 1'b0;
    engine_rst_n = 1'b0;
    in_valid = 1'b0;
    out_sync = 1'b0;
    out_credit = 1'b0;
    repeat (6) @(posedge clk);

    // Release the engine one edge ahead of the models
    // The engine leaves reset two edges after its pin rises, so the models start one edge after
    // the pin and their first beat reaches an engine out of reset.
    engine_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // Wait for every block to be coded and the engine to go idle
    timeout = 0;
    while ((coding_index < block_total - 1 || stat_busy) && timeout < 2000 * block_total + 2000) begin
      @(posedge clk);
      timeout++;
      if (timeout % 2000 == 0) $display("front: cycle %0d, %0d blocks sent, %0d transformed, %0d coded", cycle, sent_blocks, transform_index, coding_index + 1);
    end
    repeat (20) @(posedge clk);

    if (coding_index != block_total - 1 || stat_busy) begin
      $error("front: timed out with %0d of %0d blocks coded", coding_index + 1, block_total);
      errors++;
    end
    for (int n = 0; n < block_total; n++) begin
      if (writes_done[n] != 64 || reads_done[n] != 256) begin
        $error("front: block %0d had %0d word writes and %0d plane reads", n, writes_done[n], reads_done[n]);
        errors++;
      end
    end

    // Report the spacing of transform starts
    closest = 1 << 30;
    widest = 0;
    for (int n = 1; n < transform_index; n++) begin
      if (transform_cycle[n] - transform_cycle[n - 1] < closest) closest = transform_cycle[n] - transform_cycle[n - 1];
      if (transform_cycle[n] - transform_cycle[n - 1] > widest) widest = transform_cycle[n] - transform_cycle[n - 1];
    end
    $display("front: transform starts %0d to %0d cycles apart, coder start %0d cycles after the first transform start", closest, widest, coding_cycle[0] - transform_cycle[0]);

    // Report when the last coefficient word of a block is written
    latest = 0;
    for (int n = 0; n < transform_index; n++) begin
      if (last_write_cycle[n] - transform_cycle[n] > latest) latest = last_write_cycle[n] - transform_cycle[n];
    end
    $display("front: last coefficient word written %0d cycles after the period start", latest);

    // Every coefficient of a block must be written by its coder start pulse
    for (int n = 0; n <= coding_index; n++) begin
      if (last_write_cycle[n] > coding_cycle[n]) begin
        $error("front: block %0d written until cycle %0d, after its coder start in cycle %0d", n, last_write_cycle[n], coding_cycle[n]);
        errors++;
      end
    end
    $display("front: closest coefficient read %0d cycles after its write, closest rewrite %0d cycles after the coder's read", read_margin, overwrite_margin);

    if (expect_file != "" && output_block != block_total) begin
      $error("front: %0d of %0d blocks came out", output_block, block_total);
      errors++;
    end

    if (errors == 0) begin
      $display("front: PASS, %0d blocks, %0d coefficient words checked on write and on read, %0d output words checked", block_total, 64 * block_total, output_words_checked);
    end else begin
      $display("front: FAIL, %0d errors", errors);
      $fatal(1, "front: failed");
    end
    $finish;
  end

endmodule
