// Wavelet level 2
module fbc_wavelet_level2 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ll1_next_valid,
  input  logic [2:0]       ll1_next_row,
  input  logic [2:0]       ll1_next_column,
  input  logic             ll1_next_block,
  output logic             even_read_enable,
  output logic [5:0]       even_read_address,
  input  logic [63:0]      even_read_data,
  output logic             odd_read_enable,
  output logic [5:0]       odd_read_address,
  input  logic [63:0]      odd_read_data,
  output logic             coef_valid,
  output logic [1:0]       coef_row,
  output logic [1:0]       coef_column,
  output logic             coef_block,
  output logic [3:0][12:0] coef_ll,
  output logic [3:0][12:0] coef_hl,
  output logic [3:0][12:0] coef_lh,
  output logic [3:0][12:0] coef_hh,
  output logic             busy
);

  typedef struct packed {
    logic       data;
    logic [1:0] row_pair;
    logic [2:0] column;
    logic       block;
  } slot_tag_t;

  // Start row pair k when column 0 of LL1 row 2k+2 is written in the next cycle
  // The row is first read two cycles after the start, or one cycle for odd row 7 of the last
  // pair. Row pair 0 reads row 2 at once as the mirror of row -2, so it waits for row 3.
  logic       ready_valid;
  logic [1:0] ready_row_pair;

  always_comb begin
    ready_valid = 1'b0;
    ready_row_pair = ll1_next_row[2:1] - 2'd1;
    if (ll1_next_valid && ll1_next_column == 3'd0) begin
      ready_valid = ll1_next_row == 3'd3 || ll1_next_row == 3'd4 || ll1_next_row == 3'd6 || ll1_next_row == 3'd7;
    end
    if (ll1_next_row == 3'd3) begin
      ready_row_pair = 2'd0;
    end
    if (ll1_next_row == 3'd7) begin
      ready_row_pair = 2'd3;
    end
  end

  // Slot sequencer, one LL1 column of one row pair every three cycles
  logic       slot_valid;
  logic [1:0] slot_phase;
  logic       slot_data;
  logic [1:0] slot_row_pair;
  logic [2:0] slot_column;
  logic       slot_block;
  logic       slot_boundary;
  logic       row_continues;

  logic       queued_valid;
  logic [1:0] queued_row_pair;
  logic       queued_block;
  logic       next_valid;
  logic [1:0] next_row_pair;
  logic       next_block;
  logic       take;

  assign slot_boundary = !slot_valid || slot_phase == 2'd2;
  assign row_continues = slot_valid && slot_data && slot_column != 3'd7;

  // Start a ready row pair straight from the level 1 output when nothing is queued
  assign next_valid = queued_valid || ready_valid;
  assign next_row_pair = queued_valid ? queued_row_pair : ready_row_pair;
  assign next_block = queued_valid ? queued_block : ll1_next_block;
  assign take = slot_boundary && !row_continues && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_phase <= '0;
      slot_data <= 1'b0;
      slot_row_pair <= '0;
      slot_column <= '0;
      slot_block <= 1'b0;
    end else if (!slot_boundary) begin
      slot_phase <= slot_phase + 2'd1;
    end else if (row_continues) begin
      slot_phase <= '0;
      slot_column <= slot_column + 3'd1;
    end else if (take) begin
      slot_valid <= 1'b1;
      slot_phase <= '0;
      slot_data <= 1'b1;
      slot_row_pair <= next_row_pair;
      slot_column <= '0;
      slot_block <= next_block;
    end else if (slot_valid && slot_data) begin
      // Append one empty slot to flush the last column pair
      slot_phase <= '0;
      slot_data <= 1'b0;
      slot_column <= '0;
    end else begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (take && queued_valid) begin
      queued_valid <= ready_valid;
    end else if (ready_valid && !take) begin
      queued_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_valid) begin
      queued_row_pair <= ready_row_pair;
      queued_block <= ll1_next_block;
    end
  end

  // Window reads: even rows 2k-2, 2k, 2k+2 and odd rows 2k-1, 2k+1, mirrored at the edges
  logic [1:0] even_index;
  logic [1:0] odd_index;

  always_comb begin
    case (slot_phase)
      2'd0: begin
        even_index = (slot_row_pair == 2'd0) ? 2'd1 : slot_row_pair - 2'd1;
        odd_index = (slot_row_pair == 2'd0) ? 2'd0 : slot_row_pair - 2'd1;
      end
      2'd1: begin
        even_index = slot_row_pair;
        odd_index = slot_row_pair;
      end
      default: begin
        even_index = (slot_row_pair == 2'd3) ? 2'd3 : slot_row_pair + 2'd1;
        odd_index = slot_row_pair;
      end
    endcase
  end

  assign even_read_enable = slot_valid && slot_data;
  assign odd_read_enable = slot_valid && slot_data && slot_phase != 2'd2;
  assign even_read_address = {slot_block, even_index, slot_column};
  assign odd_read_address = {slot_block, odd_index, slot_column};

  // Stage tags
  logic      [6:1] stage_valid;
  slot_tag_t [6:1] stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], slot_valid && slot_phase == 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= {slot_data, slot_row_pair, slot_column, slot_block};
    stage_tag[6:2] <= stage_tag[5:1];
  end

  // Capture read data of phases 0 and 1, 11 bits of each plane
  // The even word of phase 2 and the odd word of phase 1 are taken straight from the memories in
  // the next slot's phase 0, before its reads change them. The even word of phase 1 is the centre
  // row, and it holds until the vertical update has read it.
  logic                       even_pending;
  logic                       odd_pending;
  logic [1:0]                 pending_phase;
  logic [1:0][3:0][10:0]      even_rows;
  logic [3:0][10:0]           odd_row;
  logic [3:0][10:0]           even_last;
  logic [3:0][10:0]           odd_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
      pending_phase <= '0;
    end else begin
      even_pending <= even_read_enable;
      odd_pending <= odd_read_enable;
      pending_phase <= slot_phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      if (even_pending && pending_phase != 2'd2) begin
        even_rows[pending_phase[0]][plane] <= even_read_data[16 * plane +: 11];
      end
      if (odd_pending && pending_phase == 2'd0) begin
        odd_row[plane] <= odd_read_data[16 * plane +: 11];
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      even_last[plane] = even_read_data[16 * plane +: 11];
      odd_last[plane] = odd_read_data[16 * plane +: 11];
    end
  end

  // Vertical predict
  logic [3:0][11:0] upper_detail;
  logic [3:0][11:0] lower_detail;
  logic [3:0][11:0] upper_detail_q;
  logic [3:0][11:0] lower_detail_q;

  for (genvar plane = 0; plane < 4; plane++) begin : g_vertical_predict
    fbc_lift_predict #(.WIDTH(11)) u_upper (
      .odd        (odd_row[plane]),
      .even_left  (even_rows[0][plane]),
      .even_right (even_rows[1][plane]),
      .detail     (upper_detail[plane])
    );
    fbc_lift_predict #(.WIDTH(11)) u_lower (
      .odd        (odd_last[plane]),
      .even_left  (even_rows[1][plane]),
      .even_right (even_last[plane]),
      .detail     (lower_detail[plane])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      upper_detail_q <= upper_detail;
      lower_detail_q <= lower_detail;
    end
  end

  // Vertical update, index 0 is the low row and 1 the high row
  // The high row is the lower detail itself, which holds until the horizontal stage has read it.
  logic [3:0][11:0]      low_row;
  logic [3:0][11:0]      low_row_q;
  logic [1:0][3:0][11:0] vertical_q;

  for (genvar plane = 0; plane < 4; plane++) begin : g_vertical_update
    fbc_lift_update #(.WIDTH(11)) u_update (
      .even         (even_rows[1][plane]),
      .detail_left  (upper_detail_q[plane]),
      .detail_right (lower_detail_q[plane]),
      .smooth       (low_row[plane])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      low_row_q <= low_row;
    end
  end

  assign vertical_q = {lower_detail_q, low_row_q};

  // Horizontal predict on even columns, holding the previous pair
  logic [1:0][3:0][11:0] previous_even;
  logic [1:0][3:0][11:0] previous_odd;
  logic [1:0]            previous_row_pair;
  logic                  previous_block;
  logic                  previous_pending;
  logic [1:0][3:0][11:0] right_even;
  logic [1:0][3:0][12:0] horizontal_detail;
  logic                  even_column;
  logic                  emit;

  logic                  horizontal_valid;
  logic [1:0]            horizontal_row;
  logic [1:0]            horizontal_column;
  logic                  horizontal_block;
  logic [1:0][3:0][12:0] horizontal_detail_q;
  logic [1:0][3:0][12:0] horizontal_left_q;
  logic [1:0][3:0][11:0] horizontal_even_q;

  assign even_column = !stage_tag[6].column[0];
  // Column 0 of a row pair closes the previous one with x[8] = x[6]
  assign emit = even_column && (stage_tag[6].column != 3'd0 || previous_pending);

  for (genvar band = 0; band < 2; band++) begin : g_horizontal_predict
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign right_even[band][plane] = (stage_tag[6].column == 3'd0) ? previous_even[band][plane] : vertical_q[band][plane];

      fbc_lift_predict #(.WIDTH(12)) u_predict (
        .odd        (previous_odd[band][plane]),
        .even_left  (previous_even[band][plane]),
        .even_right (right_even[band][plane]),
        .detail     (horizontal_detail[band][plane])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_pending <= 1'b0;
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= stage_valid[6] && emit;
      if (stage_valid[6] && even_column) begin
        previous_pending <= stage_tag[6].data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      if (even_column) begin
        // Column 0 takes d[-1] = d[0], the others the detail emitted before
        if (emit) begin
          horizontal_left_q <= (stage_tag[6].column == 3'd2) ? horizontal_detail : horizontal_detail_q;
          horizontal_detail_q <= horizontal_detail;
        end
        horizontal_even_q <= previous_even;
        horizontal_column <= stage_tag[6].column[2:1] - 2'd1;
        horizontal_row <= (stage_tag[6].column == 3'd0) ? previous_row_pair : stage_tag[6].row_pair;
        horizontal_block <= (stage_tag[6].column == 3'd0) ? previous_block : stage_tag[6].block;
      end
      if (stage_tag[6].data && even_column) begin
        previous_even <= vertical_q;
        previous_row_pair <= stage_tag[6].row_pair;
        previous_block <= stage_tag[6].block;
      end
      if (stage_tag[6].data && !even_column) begin
        previous_odd <= vertical_q;
      end
    end
  end

  // Horizontal update
  logic [1:0][3:0][12:0] horizontal_smooth;

  for (genvar band = 0; band < 2; band++) begin : g_horizontal_update
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      fbc_lift_update #(.WIDTH(12)) u_update (
        .even         (horizontal_even_q[band][plane]),
        .detail_left  (horizontal_left_q[band][plane]),
        .detail_right (horizontal_detail_q[band][plane]),
        .smooth       (horizontal_smooth[band][plane])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= horizontal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      coef_ll <= horizontal_smooth[0];
      coef_hl <= horizontal_detail_q[0];
      coef_lh <= horizontal_smooth[1];
      coef_hh <= horizontal_detail_q[1];
      coef_row <= horizontal_row;
      coef_column <= horizontal_column;
      coef_block <= horizontal_block;
    end
  end

  assign busy = slot_valid || queued_valid || stage_valid != '0 || horizontal_valid || coef_valid;

  // Check that a ready row pair never waits behind two others
  always @(posedge clk) begin
    if (rst_n === 1'b1 && ready_valid) begin
      assert (!queued_valid || take)
        else $error("wavelet level 2: row pair queue overflow");
    end
  end

endmodule
