// AXI4 write master
module fbc_axi_master (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        slot_count,
  input  logic [31:9]       base,
  input  logic [15:0]       staged,
  input  logic [15:0][4:0]  staged_pairs,
  input  logic [15:0][15:0] staged_tile,
  output logic              read_request,
  output logic [3:0]        read_slot,
  output logic [3:0]        read_pair,
  input  logic [127:0]      read_data,
  output logic              free_request,
  output logic [3:0]        free_slot,
  output logic              awvalid_reg,
  input  logic              awready,
  output logic [31:0]       awaddr,
  output logic              wvalid_reg,
  input  logic              wready,
  output logic [127:0]      wdata,
  output logic              wlast,
  input  logic              bvalid,
  output logic              bready_reg,
  input  logic [1:0]        bresp,
  output logic              bresp_error,
  output logic              block_done,
  output logic              active
);

  // Skid entries between the memory read and the W register
  localparam int DEPTH = 5;

  logic                     aw_accepted;
  logic                     aw_start;
  logic [4:0]               aw_pointer;
  logic [4:0]               aw_raised;
  logic [3:0]               aw_slot;
  logic [15:0]              aw_tile;
  logic [1:0]               aw_moved;
  logic                     aw_staged;
  logic [16:0]              aw_low;
  logic [4:0]               outstanding;
  logic [4:0]               outstanding_more;
  logic [4:0]               outstanding_less;
  logic                     b_accepted;
  logic                     b_counted;
  logic [4:0]               read_pointer;
  logic [4:0]               read_word;
  logic                     issue;
  logic                     issue_real;
  logic                     stage1_valid;
  logic                     stage1_zero;
  logic                     stage1_last;
  logic                     stage2_valid;
  logic                     stage2_zero;
  logic                     stage2_last;
  logic [2:0]               reserved;
  logic [2:0]               reserved_kept;
  logic [2:0]               fifo_kept;
  logic [2:0]               fifo_count;
  logic [2:0]               fifo_head;
  logic [2:0]               fifo_tail;
  logic [DEPTH-1:0][127:0]  fifo_data;
  logic [DEPTH-1:0]         fifo_last;
  logic [DEPTH-1:0]         entry_clk;
  logic                     pop;
  logic                     w_accepted;
  logic                     final_accepted;
  logic [3:0]               free_pointer;
  logic [127:0]             word;
  logic [127:0]             head_data;
  logic                     head_last;

  // Issue the address of the next staged block
  assign aw_slot = aw_pointer[3:0];
  assign aw_accepted = awvalid_reg & awready;
  assign b_accepted = bvalid & bready_reg;
  assign b_counted = b_accepted & (outstanding != 5'd0);

  // Count bursts waiting for B
  // The handshake inputs arrive late, so both sums are formed from registers and the
  // inputs only select.
  assign outstanding_more = aw_accepted ? outstanding + 5'd1 : outstanding;
  assign outstanding_less = aw_accepted ? outstanding : outstanding - 5'd1;

  assign aw_start = ~awvalid_reg & ~(|aw_moved) & aw_staged & (outstanding < 5'd16);

  // Prepare the address over two cycles
  // The tile of the slot in turn is registered, then its sum with the low base bits, and the
  // carry goes into the upper bits at issue. A slot reads staged a cycle after its tile is
  // written, and no address starts in the two cycles after the pointer moves, so the
  // prepared sum always belongs to the slot in turn.
  always_ff @(posedge clk) begin
    aw_tile <= staged_tile[aw_slot];
    aw_low <= {1'b0, base[24:9]} + {1'b0, aw_tile};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_reg <= 1'b0;
      awaddr <= '0;
      aw_pointer <= '0;
      aw_raised <= '0;
      aw_moved <= '0;
      aw_staged <= 1'b0;
      outstanding <= '0;
      bready_reg <= 1'b0;
      bresp_error <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (aw_start) begin
        awvalid_reg <= 1'b1;
        awaddr <= {base[31:25] + 7'(aw_low[16]), aw_low[15:0], 9'd0};
      end else if (aw_accepted) begin
        awvalid_reg <= 1'b0;
      end
      if (aw_start) begin
        aw_raised <= aw_raised + 5'd1;
      end
      if (aw_accepted) begin
        aw_pointer <= aw_pointer + 5'd1;
      end
      aw_moved <= {aw_moved[0], aw_accepted};
      aw_staged <= staged[aw_slot];
      outstanding <= b_counted ? outstanding_less : outstanding_more;
      bready_reg <= 1'b1;
      bresp_error <= b_accepted & bresp[1];
      block_done <= b_accepted;
    end
  end

  // Read the words of blocks whose address is raised
  // aw_raised counts the addresses raised, one ahead of aw_pointer while AWVALID is high, so the
  // W beats of a block start with its address and never wait for AWREADY, as AXI4 requires. A
  // slave may hold AWREADY until it has seen WVALID or the last beat. A word is read only in the
  // cycles in which its memory reads, so the stream stays in step with the memories at one word
  // a cycle.
  assign read_slot = read_pointer[3:0];
  assign read_pair = read_word[4:1];
  assign issue = (read_pointer != aw_raised) & (read_word[0] == ~slot_count[0]) & (reserved < 3'(DEPTH));
  assign issue_real = {1'b0, read_pair} < staged_pairs[read_slot];
  assign read_request = issue & issue_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_word <= '0;
      stage1_valid <= 1'b0;
      stage1_zero <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_zero <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      if (issue) begin
        read_word <= read_word + 5'd1;
      end
      if (issue && read_word == 5'd31) begin
        read_pointer <= read_pointer + 5'd1;
      end
      stage1_valid <= issue;
      stage1_zero <= ~issue_real;
      stage1_last <= (read_word == 5'd31);
      stage2_valid <= stage1_valid;
      stage2_zero <= stage1_zero;
      stage2_last <= stage1_last;
    end
  end

  // Hold words in the skid entries
  assign pop = (fifo_count != 3'd0) & (~wvalid_reg | wready);
  assign reserved_kept = reserved + 3'(issue);
  assign fifo_kept = fifo_count + 3'(stage2_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      reserved <= pop ? reserved_kept - 3'd1 : reserved_kept;
      fifo_count <= pop ? fifo_kept - 3'd1 : fifo_kept;
      if (stage2_valid) begin
        fifo_tail <= (fifo_tail == 3'(DEPTH - 1)) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == 3'(DEPTH - 1)) ? 3'd0 : fifo_head + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fbc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (stage2_valid && fifo_tail == 3'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [127:0] entry_data;
    logic         entry_last;

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= stage2_zero ? '0 : read_data;
      entry_last <= stage2_last;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_last[i] = entry_last;
  end

  // Select the head entry
  // The head pointer has three bits for five entries, so the entry is decoded rather than indexed.
  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fifo_head == 3'(i)) begin
        head_data = fifo_data[i];
        head_last = fifo_last[i];
      end
    end
  end

  // Drive the W channel
  assign w_accepted = wvalid_reg & wready;
  assign final_accepted = w_accepted & wlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_reg <= 1'b0;
      wlast <= 1'b0;
    end else if (~wvalid_reg | wready) begin
      wvalid_reg <= pop;
      wlast <= pop & head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word <= head_data;
    end
  end

  // Reverse the bytes onto the bus
  // The first stream bit is bit 127 of the word and goes to bit 7 of byte lane 0.
  for (genvar k = 0; k < 16; k++) begin : g_lane
    assign wdata[8*k+7:8*k] = word[127-8*k:120-8*k];
  end

  // Free the slot after its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
    end else if (final_accepted) begin
      free_pointer <= free_pointer + 4'd1;
    end
  end

  assign free_request = final_accepted;
  assign free_slot = free_pointer;

  assign active = awvalid_reg | (outstanding != 5'd0) | (reserved != 3'd0) | wvalid_reg;

  // Check the burst bookkeeping
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (reserved <= 3'(DEPTH))
        else $error("write master skid buffer overrun");
      assert (!(b_accepted && outstanding == 5'd0))
        else $error("B response without an outstanding burst");
      assert (outstanding <= 5'd16)
        else $error("more than 16 bursts waiting for B");
      assert (aw_raised == aw_pointer + 5'(awvalid_reg))
        else $error("raised address count out of step with the address pointer");
    end
  end

endmodule
