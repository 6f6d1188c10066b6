// Rate controller
module fbc_rate_ctrl
  import fbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       plan_valid,
  input  logic [6:0]                 plan_group,
  input  logic [NUM_STEPS-2:0][7:0]  group_len,
  output logic [NUM_STEPS-1:0]       select,
  output logic [IDX_BITS-1:0]        chosen
);

  localparam int VALUE_BITS = 15;
  localparam int TAIL_BITS = 256 * TAIL_PAIRS;

  typedef logic signed [VALUE_BITS-1:0] value_t;

  localparam value_t NO_LIMIT = value_t'((1 << (VALUE_BITS - 1)) - 1);

  function automatic value_t min_value(input value_t a, input value_t b);
    min_value = (a < b) ? a : b;
  endfunction

  function automatic value_t drained_bits(input logic [6:0] group, input int lag);
    drained_bits = value_t'(5'((9'(group) + 9'(6 - lag)) >> 3)) <<< 8;
  endfunction

  // Group constants, three cycles before the decision
  logic [6:0] remaining;
  logic [2:0] slot_gap;
  value_t     reserve;
  value_t     budget_bound;
  value_t     tail_bound;
  value_t     fifo_bound;
  value_t     backlog_bound;

  always_comb begin
    remaining = 7'(127 - plan_group);
    slot_gap = 3'(3'd2 - plan_group[2:0]);
    reserve = value_t'(MIN_GROUP_BITS * remaining);
    budget_bound = value_t'(BLOCK_BITS) - reserve;
    tail_bound = value_t'(BLOCK_BITS + TAIL_BITS - 640) - reserve;
    fifo_bound = value_t'(128 * FIFO_WORDS - 384) + drained_bits(plan_group, 1) - value_t'(MIN_GROUP_BITS * slot_gap);
    backlog_bound = min_value(tail_bound, fifo_bound);
  end

  logic       const_valid;
  logic       const_early;
  logic       const_last;
  logic [4:0] const_drains;
  value_t     const_fixed;
  value_t     const_backlog;
  value_t     const_newest;
  value_t     const_alone;
  value_t     const_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_valid <= 1'b0;
      const_early <= 1'b0;
      const_last <= 1'b0;
      const_drains <= '0;
      const_fixed <= '0;
      const_backlog <= '0;
      const_newest <= '0;
      const_alone <= '0;
      const_pair <= '0;
    end else begin
      const_valid <= plan_valid;
      const_early <= (plan_group < 7'd2);
      const_last <= (plan_group == 7'd127);
      const_drains <= 5'((8'(plan_group) + 8'd5) >> 3);
      const_fixed <= min_value(budget_bound, fifo_bound - value_t'(TAIL_BITS));
      const_backlog <= backlog_bound;
      const_newest <= backlog_bound - drained_bits(plan_group, 3);
      const_alone <= backlog_bound - drained_bits(plan_group, 1);
      const_pair <= backlog_bound - drained_bits(plan_group, 2);
    end
  end

  // Loop state
  logic [12:0] block_bits;
  logic [7:0]  prev_len;
  value_t      min_backlog;

  // Reach of the count, two cycles before the decision
  // The running minimum is split into the value three groups back, the group two back (taken here
  // from the count) and the two newest groups (previous-length and own-length compares below). The
  // first two groups of a block see no history, because the registers still hold the last block.
  value_t history_reach;
  value_t newest_reach;
  value_t reach;

  always_comb begin
    history_reach = const_backlog + (const_early ? value_t'(0) : min_backlog);
    newest_reach = const_early ? NO_LIMIT : const_newest + value_t'(block_bits);
    reach = min_value(const_fixed, min_value(history_reach, newest_reach));
  end

  logic       limit_valid;
  logic       limit_last;
  logic [4:0] limit_drains;
  value_t     limit_reach;
  value_t     limit_alone;
  value_t     limit_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      limit_last <= 1'b0;
      limit_drains <= '0;
      limit_reach <= '0;
      limit_alone <= '0;
      limit_pair <= '0;
    end else begin
      limit_valid <= const_valid;
      limit_last <= const_last;
      limit_drains <= const_drains;
      limit_reach <= reach;
      limit_alone <= const_alone;
      limit_pair <= const_pair;
    end
  end

  // Thresholds for each candidate, one cycle before the decision
  logic [NUM_STEPS-1:0][7:0] cand_len;

  always_comb begin
    for (int i = 0; i < NUM_STEPS - 1; i++)
      cand_len[i] = group_len[i];
    cand_len[NUM_STEPS-1] = 8'(MIN_GROUP_BITS);
  end

  logic                       decide_valid;
  logic                       decide_last;
  logic [4:0]                 decide_drains;
  logic [NUM_STEPS-2:0][7:0]  decide_group_len;
  logic [NUM_STEPS-1:0][7:0]  decide_len;
  value_t [NUM_STEPS-1:0]     count_limit;
  value_t [NUM_STEPS-1:0]     prev_limit;
  logic [NUM_STEPS-1:0]       len_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_last <= 1'b0;
      decide_drains <= '0;
      decide_group_len <= '0;
      count_limit <= '0;
      prev_limit <= '0;
      len_fits <= '0;
    end else begin
      decide_valid <= limit_valid;
      decide_last <= limit_last;
      decide_drains <= limit_drains;
      decide_group_len <= group_len;
      for (int i = 0; i < NUM_STEPS; i++) begin
        count_limit[i] <= limit_reach - value_t'(cand_len[i]);
        prev_limit[i] <= limit_pair - value_t'(cand_len[i]);
        len_fits[i] <= (value_t'(cand_len[i]) <= limit_alone);
      end
    end
  end

  // The zero candidate's length is a constant
  always_comb begin
    for (int i = 0; i < NUM_STEPS - 1; i++)
      decide_len[i] = decide_group_len[i];
    decide_len[NUM_STEPS-1] = 8'(MIN_GROUP_BITS);
  end

  // Pick the finest candidate that fits
  // Every candidate's sum is formed beside the compares, so a loop path holds one adder.
  logic [NUM_STEPS-1:0]        fits;
  logic [NUM_STEPS-1:0][12:0]  cand_bits;
  logic [7:0]                  chosen_len;
  logic [12:0]                 next_bits;
  logic [IDX_BITS-1:0]         chosen_index;

  always_comb begin
    for (int i = 0; i < NUM_STEPS; i++) begin
      fits[i] = len_fits[i] && (value_t'(block_bits) <= count_limit[i]) && (value_t'(prev_len) <= prev_limit[i]);
      cand_bits[i] = block_bits + 13'(decide_len[i]);
    end
    select = '0;
    select[NUM_STEPS-1] = 1'b1;
    chosen_index = IDX_BITS'(NUM_STEPS - 1);
    for (int i = NUM_STEPS - 2; i >= 0; i--) begin
      if (fits[i]) begin
        select = '0;
        select[i] = 1'b1;
        chosen_index = IDX_BITS'(i);
      end
    end
    chosen_len = '0;
    next_bits = '0;
    for (int i = 0; i < NUM_STEPS; i++) begin
      chosen_len = chosen_len | (decide_len[i] & {8{select[i]}});
      next_bits = next_bits | (cand_bits[i] & {13{select[i]}});
    end
  end

  // Count the block and fold the count into the running minimum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_bits <= '0;
      prev_len <= '0;
      min_backlog <= '0;
      chosen <= '0;
    end else if (decide_valid) begin
      chosen <= chosen_index;
      if (decide_last) begin
        block_bits <= '0;
        prev_len <= '0;
        min_backlog <= '0;
      end else begin
        block_bits <= next_bits;
        prev_len <= chosen_len;
        min_backlog <= min_value(min_backlog, value_t'(block_bits) - value_t'({decide_drains, 8'd0}));
      end
    end
  end

  // The zero candidate must always fit, and the block must stay within budget
  // In four-state simulation the reset can read 1 for one cycle before it first reads 0, while
  // the state is still unknown, so the checks also wait for a known sampled reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!decide_valid || fits[NUM_STEPS-1]))
    else $error("no candidate left: the zero candidate misses the limit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!decide_valid || (next_bits <= 13'(BLOCK_BITS))))
    else $error("block passes %0d bits", BLOCK_BITS);

endmodule
