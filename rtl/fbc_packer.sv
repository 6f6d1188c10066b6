// Bit packer
module fbc_packer
  import fbc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                data_clk,
  input  logic                code_valid,
  input  logic                code_first,
  input  logic                code_last,
  input  logic [IDX_BITS-1:0] code_index,
  input  logic [7:0][11:0]    code_mag,
  input  logic [7:0][3:0]     code_bits,
  input  logic [7:0]          code_sign,
  output logic                push,
  output logic [255:0]        push_data,
  output logic                push_last,
  output logic [1:0]          held_words,
  output logic                block_end,
  output logic                active
);

  localparam int VALUE_BITS = 13;
  localparam int HEAD_BITS = IDX_BITS + 25;
  localparam int LEAD_PAIR_BITS = IDX_BITS + 50;
  localparam int PAIR_BITS = VALUE_BITS + 25;
  localparam int LEAD_QUAD_BITS = IDX_BITS + 100;
  localparam int QUAD_BITS = PAIR_BITS + 50;
  localparam int GROUP_MAX = IDX_BITS + 200;
  localparam int WINDOW = 256 + GROUP_MAX;

  // Form the Exp-Golomb codes, right-aligned with their leading zeros implied
  logic [7:0][VALUE_BITS-1:0] code_value;
  logic [7:0][4:0]            code_len;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      code_value[j] = (code_mag[j] == 12'd0) ? VALUE_BITS'(1) : {code_mag[j], code_sign[j]};
      code_len[j] = {code_bits[j], 1'b1};
    end
  end

  // Join index and codes in pairs, then in fours
  logic [HEAD_BITS-1:0]      head;
  logic [LEAD_PAIR_BITS-1:0] lead_pair;
  logic [2:0][PAIR_BITS-1:0] pair;
  logic [3:0][5:0]           pair_len;
  logic [LEAD_QUAD_BITS-1:0] lead_quad;
  logic [QUAD_BITS-1:0]      quad;
  logic [6:0]                quad_len;
  logic [7:0]                group_len;

  always_comb begin
    head = (HEAD_BITS'(code_index) << code_len[0]) | HEAD_BITS'(code_value[0]);
    lead_pair = (LEAD_PAIR_BITS'(head) << code_len[1]) | LEAD_PAIR_BITS'(code_value[1]);
    for (int k = 1; k < 4; k++)
      pair[k-1] = (PAIR_BITS'(code_value[2*k]) << code_len[2*k+1]) | PAIR_BITS'(code_value[2*k+1]);
    for (int k = 0; k < 4; k++)
      pair_len[k] = 6'(code_len[2*k]) + 6'(code_len[2*k+1]);
    lead_quad = (LEAD_QUAD_BITS'(lead_pair) << pair_len[1]) | LEAD_QUAD_BITS'(pair[0]);
    quad = (QUAD_BITS'(pair[1]) << pair_len[3]) | QUAD_BITS'(pair[2]);
    quad_len = 7'(pair_len[2]) + 7'(pair_len[3]);
    group_len = 8'(IDX_BITS) + 8'(pair_len[0]) + 8'(pair_len[1]) + 8'(quad_len);
  end

  // Register the join's shift apart from the group length, so that its fan-out stays off the adders
  logic                      stage2_valid;
  logic                      stage2_first;
  logic                      stage2_last;
  logic [LEAD_QUAD_BITS-1:0] stage2_lead;
  logic [QUAD_BITS-1:0]      stage2_quad;
  logic [6:0]                stage2_quad_len;
  logic [7:0]                stage2_group_len;
  logic [8:0]                stage2_room;

  always_ff @(posedge data_clk) begin
    stage2_lead <= lead_quad;
    stage2_quad <= quad;
    stage2_quad_len <= quad_len;
    stage2_group_len <= group_len;
    stage2_room <= 9'(WINDOW) - 9'(group_len);
  end

  // Join the halves and place the group after the previous one
  logic                 stage3_valid;
  logic                 stage3_first;
  logic                 stage3_last;
  logic [GROUP_MAX-1:0] stage3_code;
  logic [8:0]           stage3_total;
  logic [8:0]           stage3_shift;
  logic [GROUP_MAX-1:0] group_code;
  logic [7:0]           group_offset;

  always_comb begin
    group_code = (GROUP_MAX'(stage2_lead) << stage2_quad_len) | GROUP_MAX'(stage2_quad);
    group_offset = stage2_first ? 8'd0 : stage3_total[7:0];
  end

  // Shift the right-aligned group so that its first bit lands at the offset in the window
  always_ff @(posedge data_clk) begin
    stage3_code <= group_code;
    stage3_total <= 9'(group_offset) + 9'(stage2_group_len);
    stage3_shift <= stage2_room - 9'(group_offset);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage2_valid <= code_valid;
      stage2_first <= code_first;
      stage2_last <= code_last;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
    end
  end

  // Append to the partial pair
  logic [255:0]      partial_pair;
  logic [WINDOW-1:0] window;
  logic              pair_full;
  logic              flush;
  logic              word_ready;

  always_comb begin
    window = {(stage3_first ? 256'd0 : partial_pair), GROUP_MAX'(0)} | (WINDOW'(stage3_code) << stage3_shift);
    pair_full = stage3_total[8];
    push = flush | (stage3_valid & pair_full);
    push_data = flush ? partial_pair : window[WINDOW-1 -: 256];
    push_last = flush | (stage3_valid & stage3_last & (stage3_total == 9'd256));
  end

  always_ff @(posedge data_clk) begin
    if (stage3_valid) begin
      if (pair_full)
        partial_pair <= {window[GROUP_MAX-1:0], (256 - GROUP_MAX)'(0)};
      else
        partial_pair <= window[WINDOW-1 -: 256];
    end
  end

  // Pad the last partial pair of a block in the following cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      word_ready <= 1'b0;
      block_end <= 1'b0;
    end else begin
      flush <= stage3_valid & stage3_last & (stage3_total[7:0] != 8'd0);
      block_end <= stage3_valid & stage3_last;
      if (stage3_valid)
        word_ready <= stage3_total[7];
      else if (flush)
        word_ready <= 1'b0;
    end
  end

  assign held_words = flush ? 2'd2 : {1'b0, word_ready};
  assign active = stage2_valid | stage3_valid | flush;

  // A flush never meets a group of the same block
  // In four-state simulation the reset can read 1 for one cycle before it first reads 0, while
  // the state is still unknown, so the checks also wait for a known sampled reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!(flush && stage3_valid) || stage3_first))
    else $error("packer flush collides with a group of the same block");

endmodule
