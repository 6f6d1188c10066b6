// Output FIFO
module fbc_out_fifo
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         data_clk,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_last,
  input  logic         drain,
  input  logic         tile_push,
  input  logic [15:0]  tile_in,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [15:0]  out_tile,
  output logic [4:0]   pair_count,
  output logic         busy
);

  localparam int PAIRS = FIFO_WORDS / 2;
  localparam int PTR_BITS = $clog2(PAIRS);

  // Pair storage
  logic [255:0]        pair_data [PAIRS];
  logic [PAIRS-1:0]    pair_last;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                pop;

  assign pop = drain && (pair_count != '0);

  always_ff @(posedge data_clk) begin
    if (push) begin
      pair_data[write_ptr] <= push_data;
      pair_last[write_ptr] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      pair_count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      pair_count <= pair_count + 5'(push) - 5'(pop);
    end
  end

  // Send the pair over two cycles
  // The second word is read from its slot in the cycle after the pop. The slot is not written
  // again by then, because a push never meets a full FIFO (checked below): the rate controller
  // leaves at most 16 complete words with the packer's, counting the next group's.
  logic [PTR_BITS-1:0] sent_ptr;
  logic                second_last;
  logic                second_pending;

  assign sent_ptr = read_ptr - 1'b1;

  // Tiles of the blocks in flight
  logic [1:0][15:0] tile_queue;
  logic             tile_write;
  logic             tile_read;
  logic [1:0]       tile_count;
  logic             tile_pop;

  assign tile_pop = second_pending && second_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_queue <= '0;
      tile_write <= 1'b0;
      tile_read <= 1'b0;
      tile_count <= '0;
    end else begin
      if (tile_push) begin
        tile_queue[tile_write] <= tile_in;
        tile_write <= ~tile_write;
      end
      if (tile_pop)
        tile_read <= ~tile_read;
      tile_count <= tile_count + 2'(tile_push) - 2'(tile_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      out_tile <= '0;
      second_last <= 1'b0;
      second_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      out_valid <= pop | second_pending;
      out_last <= tile_pop;
      out_tile <= tile_pop ? tile_queue[tile_read] : 16'd0;
      if (pop)
        out_data <= pair_data[read_ptr][255:128];
      else if (second_pending)
        out_data <= pair_data[sent_ptr][127:0];
      else
        out_data <= '0;
      if (pop)
        second_last <= pair_last[read_ptr];
      second_pending <= pop;
      busy <= tile_push | (tile_count != 2'd0) | out_valid | second_pending;
    end
  end

  // Storage and tile queue bounds
  // In four-state simulation the reset can read 1 for one cycle before it first reads 0, while
  // the state is still unknown, so the checks also wait for a known sampled reset.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!push || (pair_count < 5'(PAIRS))))
    else $error("output FIFO overflow: push into a full FIFO");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!(tile_push && !tile_pop) || (tile_count < 2'd2)))
    else $error("more than two blocks in the coder");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rst_n !== 1'bx) -> (!(pop && second_pending)))
    else $error("drain while the previous pair is still being sent");

endmodule
