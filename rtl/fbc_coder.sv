// Coder
module fbc_coder
  import fbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                start_slot,
  input  logic [15:0]                         start_tile,
  input  logic [RECIP_BITS*(NUM_STEPS-1)-1:0] cfg_recip,
  output logic [3:0]                          coef_ren,
  output logic [27:0]                         coef_raddr,
  input  logic [255:0]                        coef_rdata,
  input  logic                                drain,
  output logic                                out_valid,
  output logic [127:0]                        out_data,
  output logic                                out_last,
  output logic [15:0]                         out_tile,
  output logic                                busy
);

  // Group pipeline stages, numbered in cycles after the first read of a group
  localparam int READ_SECOND = 1;
  localparam int CAPTURE = 2;
  localparam int QUANTIZE = 3;
  localparam int SCALE = 4;
  localparam int CODE = 8;

  // Walk the groups of a block
  logic       fetch_valid;
  logic [6:0] fetch_group;
  logic       fetch_slot;
  logic [1:0] fetch_band;
  logic [2:0] fetch_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_group <= '0;
      fetch_slot <= 1'b0;
      fetch_band <= '0;
      fetch_row <= '0;
    end else if (start) begin
      fetch_valid <= 1'b1;
      fetch_group <= '0;
      fetch_slot <= start_slot;
      fetch_band <= '0;
      fetch_row <= '0;
    end else if (fetch_valid) begin
      fetch_valid <= (fetch_group != 7'd127);
      fetch_group <= fetch_group + 7'd1;
      if (fetch_group[1:0] == 2'd3) begin
        if (fetch_band == 2'd0) begin
          fetch_row <= fetch_row + 3'd1;
          if (fetch_row == 3'd7)
            fetch_band <= 2'd1;
        end else if (fetch_band == 2'd3) begin
          fetch_band <= 2'd1;
          fetch_row <= fetch_row + 3'd1;
        end else begin
          fetch_band <= fetch_band + 2'd1;
        end
      end
    end
  end

  // Delay the group through the pipeline
  logic [CODE:1]      stage_valid;
  logic [CODE:1][6:0] stage_group;
  logic               second_slot;
  logic [1:0]         second_band;
  logic [2:0]         second_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_group <= '0;
      second_slot <= 1'b0;
      second_band <= '0;
      second_row <= '0;
    end else begin
      stage_valid <= {stage_valid[CODE-1:1], fetch_valid};
      stage_group <= {stage_group[CODE-1:1], fetch_group};
      second_slot <= fetch_slot;
      second_band <= fetch_band;
      second_row <= fetch_row;
    end
  end

  // Read the first word of one group and the second word of the previous one
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic first_here;
      logic second_here;
      first_here = fetch_valid && (fetch_group[1:0] == 2'(p));
      second_here = stage_valid[READ_SECOND] && (stage_group[READ_SECOND][1:0] == 2'(p));
      coef_ren[p] = first_here || second_here;
      if (first_here)
        coef_raddr[7*p +: 7] = {fetch_slot, fetch_band, fetch_row, 1'b0};
      else
        coef_raddr[7*p +: 7] = {second_slot, second_band, second_row, 1'b1};
    end
  end

  // Gate the coding and output paths while idle
  logic coding_clk;
  logic output_clk;
  logic coding_enable;
  logic output_enable;
  logic packer_active;
  logic [4:0] pair_count;

  always_comb begin
    coding_enable = (stage_valid != '0) || packer_active;
    output_enable = packer_active || (pair_count != 5'd0);
  end

  fbc_clock_gate u_coding_gate (
    .clk     (clk),
    .enable  (coding_enable),
    .scan_en (scan_en),
    .gclk    (coding_clk)
  );

  fbc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // Register the plane's word of each read, then hold the first word of each group
  // Both words of a group come from the plane memory that the group's low bits name, the first a
  // cycle ahead of the second.
  logic [63:0]  first_read;
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [127:0] group_coefs;

  always_ff @(posedge coding_clk) begin
    first_read <= coef_rdata[64*stage_group[READ_SECOND][1:0] +: 64];
    first_word <= first_read;
    second_word <= coef_rdata[64*stage_group[CAPTURE][1:0] +: 64];
  end

  assign group_coefs = {second_word, first_word};

  // Quantize, choose and pack
  logic [NUM_STEPS-2:0][7:0] group_len;
  logic [NUM_STEPS-1:0]      select;
  logic [IDX_BITS-1:0]       chosen;
  logic [7:0][11:0]          code_mag;
  logic [7:0][3:0]           code_bits;
  logic [7:0]                code_sign;
  logic                      push;
  logic [255:0]              push_data;
  logic                      push_last;
  logic [1:0]                held_words;
  logic                      block_end;

  fbc_quantizer u_quantizer (
    .clk         (coding_clk),
    .group_coefs (group_coefs),
    .recip       (cfg_recip),
    .select      (select),
    .group_len   (group_len),
    .code_mag    (code_mag),
    .code_bits   (code_bits),
    .code_sign   (code_sign)
  );

  fbc_rate_ctrl u_rate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .plan_valid (stage_valid[SCALE]),
    .plan_group (stage_group[SCALE]),
    .group_len  (group_len),
    .select     (select),
    .chosen     (chosen)
  );

  fbc_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_clk   (coding_clk),
    .code_valid (stage_valid[CODE]),
    .code_first (stage_group[CODE] == 7'd0),
    .code_last  (stage_group[CODE] == 7'd127),
    .code_index (chosen),
    .code_mag   (code_mag),
    .code_bits  (code_bits),
    .code_sign  (code_sign),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .held_words (held_words),
    .block_end  (block_end),
    .active     (packer_active)
  );

  fbc_out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_clk   (output_clk),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .drain      (drain),
    .tile_push  (start),
    .tile_in    (start_tile),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_tile   (out_tile),
    .pair_count (pair_count),
    .busy       (busy)
  );

  // Complete words held, with the packer's complete word and a pending pad pair
  logic [5:0] held_total;

  assign held_total = {pair_count, 1'b0} + 6'(held_words);

  // A block starts only when the previous one has been read
  // In four-state simulation the reset can read 1 for one cycle before it first reads 0, while
  // the state is still unknown, so the checks also wait for a known sampled reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!start || !fetch_valid || (fetch_group == 7'd127)))
    else $error("coder start while a block is still being read");

  // Coefficients stay within the quantizer's range
  always @(posedge clk) begin
    if (rst_n === 1'b1 && stage_valid[QUANTIZE]) begin
      for (int j = 0; j < 8; j++)
        assert ($signed(group_coefs[16*j +: 16]) >= -16'sd4095 && $signed(group_coefs[16*j +: 16]) <= 16'sd4095)
          else $error("coefficient %0d of group %0d out of range: %0d", j, stage_group[QUANTIZE],
                      $signed(group_coefs[16*j +: 16]));
    end
  end

  // The FIFO never holds more than its words, and a block leaves at most its tail
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (held_total <= 6'(FIFO_WORDS)))
    else $error("output FIFO holds %0d words, more than %0d", held_total, FIFO_WORDS);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!block_end || (held_total <= 6'(2 * TAIL_PAIRS))))
    else $error("block leaves %0d words in the output FIFO, more than %0d pairs", held_total, TAIL_PAIRS);

endmodule
