// Block dispatcher
module fbc_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable_seen,
  input  logic         enable_start,
  input  logic         rs_valid,
  output logic         rs_ready_reg,
  input  logic [255:0] rs_data,
  input  logic         rs_last,
  input  logic [15:0]  rs_tile,
  input  logic [3:0]   in_free,
  output logic [3:0]   in_valid,
  output logic [255:0] in_data,
  output logic         in_last,
  output logic [15:0]  in_tile,
  output logic         frame_error,
  output logic         active
);

  logic            accepted;
  logic            first_beat;
  logic            final_beat;
  logic [4:0]      beat;
  logic [1:0]      turn;
  logic [1:0]      turn_after;
  logic            accepting;
  logic            accepting_if_beat;
  logic            accepting_if_idle;
  logic            ready_if_beat;
  logic            ready_if_idle;
  logic [3:0]      free_seen;
  logic [3:0][1:0] credit;
  logic [3:0][1:0] credit_kept;
  logic [3:0][1:0] credit_spent;
  logic [3:0]      credit_full;
  logic            beat_clk;

  assign accepted = rs_valid & rs_ready_reg;
  assign first_beat = (beat == 5'd0);
  assign final_beat = (beat == 5'd31);
  assign turn_after = turn + 2'd1;

  // Return and spend credits
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      credit_kept[e] = credit[e] + {1'b0, free_seen[e]};
      credit_spent[e] = credit_kept[e] - {1'b0, first_beat && (turn == 2'(e))};
      credit_full[e] = (credit[e] == 2'd2);
    end
  end

  // Start once the enable has been seen high for four cycles, and stop accepting at a block
  // boundary once it is seen low
  assign accepting_if_beat = enable_start | (accepting & (enable_seen | ~final_beat));
  assign accepting_if_idle = enable_start | (accepting & (enable_seen | ~first_beat));

  // Precompute ready for both outcomes of the handshake
  // rs_valid arrives late in the cycle, so it only selects between the two.
  assign ready_if_beat = accepting_if_beat & (~final_beat | (credit_kept[turn_after] != 2'd0));
  assign ready_if_idle = accepting_if_idle & (~first_beat | (credit_kept[turn] != 2'd0));

  // Track blocks and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      turn <= '0;
      accepting <= 1'b0;
      rs_ready_reg <= 1'b0;
      free_seen <= '0;
      credit <= {4{2'd2}};
      in_valid <= '0;
      in_last <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      free_seen <= in_free;
      accepting <= accepted ? accepting_if_beat : accepting_if_idle;
      rs_ready_reg <= accepted ? ready_if_beat : ready_if_idle;
      credit <= accepted ? credit_spent : credit_kept;
      if (accepted) begin
        beat <= beat + 5'd1;
      end
      if (accepted && final_beat) begin
        turn <= turn_after;
      end
      in_valid <= accepted ? (4'b0001 << turn) : 4'b0000;
      in_last <= accepted & final_beat;
      frame_error <= accepted & (rs_last ^ final_beat);
    end
  end

  // Register the broadcast beat
  fbc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accepted),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_data <= rs_data;
    in_tile <= rs_tile;
  end

  assign active = accepting | ~first_beat | (|in_valid) | ~(&credit_full);

  // Check the credit count
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int e = 0; e < 4; e++) begin
        assert (credit_kept[e] <= 2'd2)
          else $error("engine %0d returned more input credits than it holds", e);
      end
      assert (!(accepted && first_beat && credit[turn] == 2'd0))
        else $error("block started for engine %0d without an input credit", turn);
    end
  end

endmodule
