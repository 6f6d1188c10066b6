// Coefficient bank writer
module fbc_coef_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             level1_valid,
  input  logic [2:0]       level1_row,
  input  logic [2:0]       level1_column,
  input  logic             level1_block,
  input  logic [3:0][10:0] level1_hl,
  input  logic [3:0][10:0] level1_lh,
  input  logic [3:0][10:0] level1_hh,
  input  logic             level2_valid,
  input  logic [1:0]       level2_row,
  input  logic [1:0]       level2_column,
  input  logic             level2_block,
  input  logic [3:0][12:0] level2_ll,
  input  logic [3:0][12:0] level2_hl,
  input  logic [3:0][12:0] level2_lh,
  input  logic [3:0][12:0] level2_hh,
  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [3:0][63:0] write_data,
  output logic             busy
);

  // Level 1 columns 4h..4h+2 of HL1, LH1 and HH1, and HH1 column 4h+3
  logic [2:0][3:0][2:0][10:0] level1_held;
  logic [3:0][10:0]           level1_hh_last;
  logic                       level1_half_done;
  logic                       level1_lh_step;
  logic                       level1_hh_step;
  logic [2:0]                 level1_row_q;
  logic                       level1_half_q;
  logic                       level1_block_q;

  assign level1_half_done = level1_valid && level1_column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (level1_valid) begin
      if (level1_column[1:0] != 2'd3) begin
        for (int plane = 0; plane < 4; plane++) begin
          level1_held[0][plane][level1_column[1:0]] <= level1_hl[plane];
          level1_held[1][plane][level1_column[1:0]] <= level1_lh[plane];
          level1_held[2][plane][level1_column[1:0]] <= level1_hh[plane];
        end
      end else begin
        level1_hh_last <= level1_hh;
        level1_row_q <= level1_row;
        level1_half_q <= level1_column[2];
        level1_block_q <= level1_block;
      end
    end
  end

  // Write HL1 with the last column, then LH1 and HH1 in the next two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_lh_step <= 1'b0;
      level1_hh_step <= 1'b0;
    end else begin
      level1_lh_step <= level1_half_done;
      level1_hh_step <= level1_lh_step;
    end
  end

  // Level 2 columns 0..2 of LL2, HL2, LH2 and HH2
  // Column 3 is written from the level 2 outputs. They change only in the cycle before the next
  // column is announced, and the check below sees every pending word written by then.
  logic [3:0][3:0][2:0][12:0] level2_held;
  logic [3:0]                 level2_pending;
  logic [1:0]                 level2_row_q;
  logic                       level2_block_q;
  logic [1:0]                 level2_band;
  logic                       level1_write;
  logic                       level2_write;

  always_ff @(posedge clk) begin
    if (level2_valid) begin
      if (level2_column != 2'd3) begin
        for (int plane = 0; plane < 4; plane++) begin
          level2_held[0][plane][level2_column] <= level2_ll[plane];
          level2_held[1][plane][level2_column] <= level2_hl[plane];
          level2_held[2][plane][level2_column] <= level2_lh[plane];
          level2_held[3][plane][level2_column] <= level2_hh[plane];
        end
      end else begin
        level2_row_q <= level2_row;
        level2_block_q <= level2_block;
      end
    end
  end

  // Level 2 words take the cycles that level 1 leaves free
  assign level1_write = level1_half_done || level1_lh_step || level1_hh_step;
  assign level2_write = !level1_write && level2_pending != 4'd0;

  always_comb begin
    level2_band = 2'd3;
    for (int band = 2; band >= 0; band--) begin
      if (level2_pending[band]) begin
        level2_band = 2'(band);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_pending <= '0;
    end else begin
      if (level2_write) begin
        level2_pending[level2_band] <= 1'b0;
      end
      if (level2_valid && level2_column == 2'd3) begin
        level2_pending <= 4'b1111;
      end
    end
  end

  // Word of columns 0..3, column x in bits 16x+15:16x
  // Coefficients stay within 13 bits, so only those are registered and the banks get their sign
  // extension.
  logic                  next_enable;
  logic [6:0]            next_address;
  logic [3:0][3:0][12:0] next_data;
  logic [3:0][12:0]      level2_last;
  logic [3:0][3:0][12:0] write_value;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      case (level2_band)
        2'd0: level2_last[plane] = level2_ll[plane];
        2'd1: level2_last[plane] = level2_hl[plane];
        2'd2: level2_last[plane] = level2_lh[plane];
        default: level2_last[plane] = level2_hh[plane];
      endcase
    end
  end

  always_comb begin
    next_enable = level1_write || level2_write;
    next_address = '0;
    next_data = '0;
    if (level1_half_done) begin
      next_address = {level1_block, 2'd1, level1_row, level1_column[2]};
      for (int plane = 0; plane < 4; plane++) begin
        next_data[plane][3] = 13'(signed'(level1_hl[plane]));
        for (int column = 0; column < 3; column++) begin
          next_data[plane][column] = 13'(signed'(level1_held[0][plane][column]));
        end
      end
    end else if (level1_lh_step) begin
      next_address = {level1_block_q, 2'd2, level1_row_q, level1_half_q};
      for (int plane = 0; plane < 4; plane++) begin
        next_data[plane][3] = 13'(signed'(level1_lh[plane]));
        for (int column = 0; column < 3; column++) begin
          next_data[plane][column] = 13'(signed'(level1_held[1][plane][column]));
        end
      end
    end else if (level1_hh_step) begin
      next_address = {level1_block_q, 2'd3, level1_row_q, level1_half_q};
      for (int plane = 0; plane < 4; plane++) begin
        next_data[plane][3] = 13'(signed'(level1_hh_last[plane]));
        for (int column = 0; column < 3; column++) begin
          next_data[plane][column] = 13'(signed'(level1_held[2][plane][column]));
        end
      end
    end else begin
      next_address = {level2_block_q, 2'd0, level2_band, level2_row_q};
      for (int plane = 0; plane < 4; plane++) begin
        next_data[plane][3] = level2_last[plane];
        for (int column = 0; column < 3; column++) begin
          next_data[plane][column] = level2_held[level2_band][plane][column];
        end
      end
    end
  end

  // Drive the banks straight from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= next_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (next_enable) begin
      write_address <= next_address;
      write_value <= next_data;
    end
  end

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      for (int column = 0; column < 4; column++) begin
        write_data[plane][16 * column +: 16] = 16'(signed'(write_value[plane][column]));
      end
    end
  end

  assign busy = level1_lh_step || level1_hh_step || level2_pending != 4'd0 || write_enable;

  // Check the hand-over of held words and the coefficient range
  always @(posedge clk) begin
    if (rst_n === 1'b1 && level2_valid) begin
      assert (level2_pending == 4'd0)
        else $error("coefficient writer: level 2 words overwritten before they were written");
    end
    if (rst_n === 1'b1 && level1_half_done) begin
      assert (!level1_lh_step && !level1_hh_step)
        else $error("coefficient writer: level 1 words overlap");
    end
    if (rst_n === 1'b1 && write_enable) begin
      for (int plane = 0; plane < 4; plane++) begin
        for (int column = 0; column < 4; column++) begin
          assert (signed'(write_data[plane][16 * column +: 16]) <= 4095 && signed'(write_data[plane][16 * column +: 16]) >= -4095)
            else $error("coefficient writer: |c| > 4095 in plane %0d word %0d", plane, write_address);
        end
      end
    end
  end

endmodule
