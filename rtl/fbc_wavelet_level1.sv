// Wavelet level 1
module fbc_wavelet_level1 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             start_input_slot,
  input  logic             start_block,
  output logic [3:0]       read_enable,
  output logic [3:0][5:0]  read_address,
  input  logic [3:0][63:0] read_data,
  output logic             coef_valid,
  output logic [2:0]       coef_row,
  output logic [2:0]       coef_column,
  output logic             coef_block,
  output logic [3:0][10:0] coef_hl,
  output logic [3:0][10:0] coef_lh,
  output logic [3:0][10:0] coef_hh,
  output logic             ll1_next_valid,
  output logic [2:0]       ll1_next_row,
  output logic [2:0]       ll1_next_column,
  output logic             ll1_next_block,
  output logic [1:0]       ll1_write_enable,
  output logic [5:0]       ll1_write_address,
  output logic [63:0]      ll1_write_data,
  output logic             busy
);

  typedef struct packed {
    logic       data;
    logic [2:0] row_pair;
    logic [2:0] column;
    logic       block;
    logic [1:0] rotation;
  } slot_tag_t;

  // Slot sequencer, one column pair of one row pair every two cycles
  logic       slot_valid;
  logic       slot_second;
  logic       slot_data;
  logic [2:0] slot_row_pair;
  logic [2:0] slot_column;
  logic       slot_input;
  logic       slot_block;
  logic [1:0] slot_rotation;

  logic       next_valid;
  logic       next_second;
  logic       next_data;
  logic [2:0] next_row_pair;
  logic [2:0] next_column;
  logic       next_input;
  logic       next_block;
  logic [1:0] next_rotation;

  always_comb begin
    next_valid = slot_valid;
    next_second = slot_second;
    next_data = slot_data;
    next_row_pair = slot_row_pair;
    next_column = slot_column;
    next_input = slot_input;
    next_block = slot_block;
    if (start) begin
      next_valid = 1'b1;
      next_second = 1'b0;
      next_data = 1'b1;
      next_row_pair = '0;
      next_column = '0;
      next_input = start_input_slot;
      next_block = start_block;
    end else if (slot_valid && !slot_second) begin
      next_second = 1'b1;
    end else if (slot_valid) begin
      next_second = 1'b0;
      {next_row_pair, next_column} = {slot_row_pair, slot_column} + 6'd1;
      if (!slot_data) begin
        next_valid = 1'b0;
      end
      // Append one empty slot to flush column pair 7 of the last row
      if (slot_row_pair == 3'd7 && slot_column == 3'd7) begin
        next_data = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_second <= 1'b0;
      slot_data <= 1'b0;
      slot_row_pair <= '0;
      slot_column <= '0;
      slot_input <= 1'b0;
      slot_block <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      slot_second <= next_second;
      slot_data <= next_data;
      slot_row_pair <= next_row_pair;
      slot_column <= next_column;
      slot_input <= next_input;
      slot_block <= next_block;
    end
  end

  // Memory holding window row 0 (input row 2k-2) of this column pair
  assign slot_rotation = slot_column[1:0] + {slot_row_pair[0], 1'b0} + 2'd2;
  assign next_rotation = next_column[1:0] + {next_row_pair[0], 1'b0} + 2'd2;

  // Window reads: rows 2k-2..2k+1 in the first cycle, row 2k+2 in the second
  // The reads are set up from the sequencer's next state, so that the memories see registers.
  for (genvar memory = 0; memory < 4; memory++) begin : g_read
    logic [1:0] index;
    logic [3:0] first_row;
    logic [3:0] second_row;
    logic       first_enable;
    logic       second_enable;

    assign index = 2'(memory) - next_rotation;
    assign first_row = (next_row_pair == 3'd0 && index == 2'd0) ? 4'd2 : {next_row_pair, 1'b0} + {2'b00, index} - 4'd2;
    assign second_row = {next_row_pair, 1'b0} + 4'd2;

    // Row -1 mirrors row 1, which the first cycle reads anyway
    assign first_enable = !(next_row_pair == 3'd0 && index == 2'd1);
    // Rows -2 and 16 mirror rows 2 and 14, which the first cycle reads anyway
    assign second_enable = index == 2'd0 && next_row_pair != 3'd0 && next_row_pair != 3'd7;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[memory] <= 1'b0;
      end else begin
        read_enable[memory] <= next_valid && next_data && (next_second ? second_enable : first_enable);
      end
    end

    always_ff @(posedge clk) begin
      read_address[memory] <= {next_input, next_second ? second_row : first_row, next_column[2]};
    end
  end

  // Stage tags
  logic      [6:1] stage_valid;
  slot_tag_t [6:1] stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], slot_valid && !slot_second};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= {slot_data, slot_row_pair, slot_column, slot_block, slot_rotation};
    stage_tag[6:2] <= stage_tag[5:1];
  end

  // Capture window row 0
  // The memory that holds row 0 is read again for row 4 in the slot's second cycle. The other
  // memories hold their first words until the next slot's reads, so the transform takes them
  // straight from the memories one cycle later, together with row 4.
  logic [63:0] first_row;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      first_row <= read_data[stage_tag[1].rotation];
    end
  end

  // Colour transform of window rows 0..3
  logic [3:0][63:0]          window;
  logic [3:0][1:0][3:0][8:0] window_planes;
  logic [4:0][1:0][3:0][8:0] window_ycc;

  always_comb begin
    window[0] = first_row;
    for (int row = 1; row < 4; row++) begin
      window[row] = read_data[stage_tag[2].rotation + 2'(row)];
    end
    if (stage_tag[2].row_pair == 3'd0) begin
      window[1] = read_data[stage_tag[2].rotation + 2'd3];
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_first_transform
    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
      fbc_color_transform u_transform (
        .pixel  (window[row][32 * pixel +: 32]),
        .planes (window_planes[row][pixel])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      window_ycc[3:0] <= window_planes;
    end
  end

  // Colour transform of window row 4
  logic [63:0]          last_row;
  logic [1:0][3:0][8:0] last_row_planes;

  assign last_row = (stage_tag[2].row_pair == 3'd7) ? read_data[stage_tag[2].rotation + 2'd2] : read_data[stage_tag[2].rotation];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_last_transform
    fbc_color_transform u_transform (
      .pixel  (last_row[32 * pixel +: 32]),
      .planes (last_row_planes[pixel])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      window_ycc[4] <= last_row_planes;
    end
  end

  // Vertical predict
  logic [1:0][3:0][9:0] upper_detail;
  logic [1:0][3:0][9:0] lower_detail;
  logic [1:0][3:0][9:0] upper_detail_q;
  logic [1:0][3:0][9:0] lower_detail_q;
  logic [1:0][3:0][8:0] center_q;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_vertical_predict
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      fbc_lift_predict #(.WIDTH(9)) u_upper (
        .odd        (window_ycc[1][pixel][plane]),
        .even_left  (window_ycc[0][pixel][plane]),
        .even_right (window_ycc[2][pixel][plane]),
        .detail     (upper_detail[pixel][plane])
      );
      fbc_lift_predict #(.WIDTH(9)) u_lower (
        .odd        (window_ycc[3][pixel][plane]),
        .even_left  (window_ycc[2][pixel][plane]),
        .even_right (window_ycc[4][pixel][plane]),
        .detail     (lower_detail[pixel][plane])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      upper_detail_q <= upper_detail;
      lower_detail_q <= lower_detail;
      for (int pixel = 0; pixel < 2; pixel++) begin
        center_q[pixel] <= window_ycc[2][pixel];
      end
    end
  end

  // Vertical update, index 0 is the low row and 1 the high row
  // The high row is the lower detail itself, which holds until the horizontal stage has read it.
  logic [1:0][3:0][9:0]      low_row;
  logic [1:0][3:0][9:0]      low_row_q;
  logic [1:0][1:0][3:0][9:0] vertical_q;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_vertical_update
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      fbc_lift_update #(.WIDTH(9)) u_update (
        .even         (center_q[pixel][plane]),
        .detail_left  (upper_detail_q[pixel][plane]),
        .detail_right (lower_detail_q[pixel][plane]),
        .smooth       (low_row[pixel][plane])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      low_row_q <= low_row;
    end
  end

  assign vertical_q = {lower_detail_q, low_row_q};

  // Horizontal predict along the row, holding the previous column pair
  logic [1:0][3:0][9:0]  previous_even;
  logic [1:0][3:0][9:0]  previous_odd;
  logic [2:0]            previous_row_pair;
  logic                  previous_block;
  logic                  previous_pending;
  logic [1:0][3:0][9:0]  right_even;
  logic [1:0][3:0][10:0] horizontal_detail;
  logic                  emit;

  logic                  horizontal_valid;
  logic [2:0]            horizontal_row;
  logic [2:0]            horizontal_column;
  logic                  horizontal_block;
  logic [1:0][3:0][10:0] horizontal_detail_q;
  logic [1:0][3:0][10:0] horizontal_left_q;
  logic [1:0][3:0][9:0]  horizontal_even_q;

  // Column pair 0 of a row closes the previous row with x[16] = x[14]
  assign emit = stage_tag[6].column != 3'd0 || previous_pending;

  for (genvar band = 0; band < 2; band++) begin : g_horizontal_predict
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      assign right_even[band][plane] = (stage_tag[6].column == 3'd0) ? previous_even[band][plane] : vertical_q[band][0][plane];

      fbc_lift_predict #(.WIDTH(10)) u_predict (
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
      if (stage_valid[6]) begin
        previous_pending <= stage_tag[6].data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      // Column 0 takes d[-1] = d[0], the others the detail emitted before
      if (emit) begin
        horizontal_left_q <= (stage_tag[6].column == 3'd1) ? horizontal_detail : horizontal_detail_q;
        horizontal_detail_q <= horizontal_detail;
      end
      horizontal_even_q <= previous_even;
      horizontal_column <= stage_tag[6].column - 3'd1;
      horizontal_row <= (stage_tag[6].column == 3'd0) ? previous_row_pair : stage_tag[6].row_pair;
      horizontal_block <= (stage_tag[6].column == 3'd0) ? previous_block : stage_tag[6].block;
      if (stage_tag[6].data) begin
        for (int band = 0; band < 2; band++) begin
          previous_even[band] <= vertical_q[band][0];
          previous_odd[band] <= vertical_q[band][1];
        end
        previous_row_pair <= stage_tag[6].row_pair;
        previous_block <= stage_tag[6].block;
      end
    end
  end

  // Horizontal update
  logic [1:0][3:0][10:0] horizontal_smooth;

  for (genvar band = 0; band < 2; band++) begin : g_horizontal_update
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      fbc_lift_update #(.WIDTH(10)) u_update (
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

  // HL, HH and LL hold for the cycle of coef_valid only, which is when they are taken
  // The horizontal registers are next loaded at the end of that cycle. LH is read for one more
  // cycle, so it gets a register of its own.
  assign coef_hl = horizontal_detail_q[0];
  assign coef_hh = horizontal_detail_q[1];

  always_ff @(posedge clk) begin
    if (horizontal_valid) begin
      coef_lh <= horizontal_smooth[1];
      coef_row <= horizontal_row;
      coef_column <= horizontal_column;
      coef_block <= horizontal_block;
    end
  end

  // Announce the LL1 word written in the next cycle
  assign ll1_next_valid = horizontal_valid;
  assign ll1_next_row = horizontal_row;
  assign ll1_next_column = horizontal_column;
  assign ll1_next_block = horizontal_block;

  // LL1 rows, even rows in one memory and odd rows in the other

  assign ll1_write_enable[0] = coef_valid && !coef_row[0];
  assign ll1_write_enable[1] = coef_valid && coef_row[0];
  assign ll1_write_address = {coef_block, coef_row[2:1], coef_column};

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      // Level 2 reads the low 11 bits only, so the upper bits need no sign
      ll1_write_data[16 * plane +: 16] = {5'd0, horizontal_smooth[0][plane]};
    end
  end

  assign busy = slot_valid || stage_valid != '0 || horizontal_valid || coef_valid;

endmodule
