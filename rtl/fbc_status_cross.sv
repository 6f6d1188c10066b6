// Main-domain status for the register side
module fbc_status_cross (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        busy,
  input  logic [3:0]  engine_busy,
  input  logic        bresp_error,
  input  logic        frame_error,
  input  logic        block_done,
  input  logic        clear_request,
  input  logic [3:0]  clear_mask,
  input  logic [1:0]  clear_written,
  output logic        idle,
  output logic        bresp_err,
  output logic        frame_err,
  output logic        clear_ack,
  output logic [15:0] count_gray
);

  logic [3:0]  engine_busy_seen;
  logic        in_flight;
  logic [2:0]  quiet;
  logic        clear_seen;
  logic        clear_now;
  logic [1:0]  written_seen;
  logic [1:0]  written_before;
  logic [1:0]  written_flip;
  logic [2:0]  bresp_recent;
  logic [2:0]  frame_recent;
  logic        bresp_since;
  logic        frame_since;
  logic        bresp_kept;
  logic        frame_kept;
  logic        bresp_clear;
  logic        frame_clear;
  logic [15:0] block_count;
  logic [15:0] count_next;
  logic [15:0] count_target;
  logic [15:0] count_differs_above;

  // Report idle after eight quiet cycles
  // The hold bridges the hand-over cycles between engine, staging and master, and keeps
  // a short busy period long enough for the fabric clock to see it.
  assign in_flight = busy | (|engine_busy_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy_seen <= '0;
      quiet <= 3'd7;
      idle <= 1'b1;
    end else begin
      engine_busy_seen <= engine_busy;
      if (in_flight) begin
        quiet <= '0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
      idle <= ~in_flight & (quiet == 3'd7);
    end
  end

  // Synchronize the clear request and the write toggles
  fbc_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_request),
    .q     (clear_seen)
  );

  fbc_sync #(
    .WIDTH (2)
  ) u_written_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_written),
    .q     (written_seen)
  );

  assign written_flip = written_seen ^ written_before;

  // Clear once per request
  // The request and the write toggle arrive up to four cycles after the ERR_CLEAR write, so an
  // event seen in those cycles may be newer than the write, and it keeps its bit set. A bit that
  // only the queue holds (mask bits 2 and 3) is cleared a whole handshake after its write, so it
  // also stays set for every event since that write's toggle flip arrived, and since the four
  // cycles before it.
  assign clear_now = clear_seen & ~clear_ack;
  assign bresp_kept = written_flip[0] ? (bresp_recent != 3'd0) : bresp_since;
  assign frame_kept = written_flip[1] ? (frame_recent != 3'd0) : frame_since;
  assign bresp_clear = clear_now & clear_mask[0] & (bresp_recent == 3'd0) & ~(clear_mask[2] & bresp_kept);
  assign frame_clear = clear_now & clear_mask[1] & (frame_recent == 3'd0) & ~(clear_mask[3] & frame_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      bresp_err <= 1'b0;
      frame_err <= 1'b0;
      bresp_recent <= '0;
      frame_recent <= '0;
      bresp_since <= 1'b0;
      frame_since <= 1'b0;
      written_before <= '0;
    end else begin
      clear_ack <= clear_seen;
      bresp_err <= (bresp_err & ~bresp_clear) | bresp_error;
      frame_err <= (frame_err & ~frame_clear) | frame_error;
      written_before <= written_seen;
      if (bresp_error) begin
        bresp_recent <= 3'd4;
      end else if (bresp_recent != 3'd0) begin
        bresp_recent <= bresp_recent - 3'd1;
      end
      if (frame_error) begin
        frame_recent <= 3'd4;
      end else if (frame_recent != 3'd0) begin
        frame_recent <= frame_recent - 3'd1;
      end
      if (written_flip[0]) begin
        bresp_since <= bresp_error | (bresp_recent != 3'd0);
      end else begin
        bresp_since <= bresp_since | bresp_error;
      end
      if (written_flip[1]) begin
        frame_since <= frame_error | (frame_recent != 3'd0);
      end else begin
        frame_since <= frame_since | frame_error;
      end
    end
  end

  // Count written blocks in Gray code
  // The Gray register has no reset and changes one bit a cycle, so that the fabric clock never
  // samples a mix of two codes. It takes the one bit of the next count that differs; when the
  // main domain's reset clears the binary count, it steps back to 0 by clearing its highest set
  // bit each cycle, through counts that it held before, within 16 cycles.
  assign count_next = block_count + 16'(block_done);
  assign count_target = count_next ^ (count_next >> 1);

  always_comb begin
    count_differs_above[15] = 1'b0;
    for (int i = 14; i >= 0; i--) begin
      count_differs_above[i] = count_differs_above[i+1] | (count_gray[i+1] ^ count_target[i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else begin
      block_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!count_differs_above[i]) begin
        count_gray[i] <= count_target[i];
      end
    end
  end

  // Check that the Gray register changes at most one bit a cycle, through resets too
  logic [15:0] gray_before;
  logic [15:0] gray_change;
  logic        gray_started = 1'b0;

  assign gray_change = count_gray ^ gray_before;

  always @(posedge clk) begin
    if (gray_started && (^gray_change !== 1'bx)) begin
      assert ((gray_change & (gray_change - 16'd1)) == 16'd0)
        else $error("block count Gray register changed more than one bit in a cycle");
    end
    gray_before <= count_gray;
    gray_started <= 1'b1;
  end

endmodule
