// Input buffer write control
module fbc_input_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic             beat_last,
  input  logic [15:0]      beat_tile,
  input  logic             release_slot,
  output logic             write_enable,
  output logic [5:0]       write_address,
  output logic [3:0][63:0] write_data,
  output logic             block_ready,
  output logic             read_slot,
  output logic [15:0]      read_tile,
  output logic             receiving,
  output logic             occupied
);

  logic [4:0]       beat_count;
  logic             write_slot;
  logic [1:0]       complete;
  logic [1:0][15:0] tile;
  logic [3:0][1:0]  row_rotation;
  logic [4:0]       next_beat;

  // Count beats and fill slots in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      write_slot <= 1'b0;
    end else if (beat_valid) begin
      beat_count <= next_beat;
      if (beat_count == 5'd31) begin
        write_slot <= !write_slot;
      end
    end
  end

  // Capture the tile with the first beat
  always_ff @(posedge clk) begin
    if (beat_valid && beat_count == 5'd0) begin
      tile[write_slot] <= beat_tile;
    end
  end

  // Track complete blocks and release them oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 2'b00;
      read_slot <= 1'b0;
    end else begin
      if (beat_valid && beat_count == 5'd31) begin
        complete[write_slot] <= 1'b1;
      end
      if (release_slot) begin
        complete[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Rotate the beat's column pairs onto the memories
  // Each memory has its own copy of the row, so that a select drives one memory's multiplexers.
  assign next_beat = beat_count + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_rotation <= '0;
    end else if (beat_valid) begin
      for (int memory = 0; memory < 4; memory++) begin
        row_rotation[memory] <= next_beat[2:1];
      end
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_rotate
    logic [1:0] column_pair;

    assign column_pair = 2'(memory) - row_rotation[memory];
    assign write_data[memory] = beat_data[64 * column_pair +: 64];
  end

  assign write_enable = beat_valid;
  assign write_address = {write_slot, beat_count};

  assign block_ready = complete[read_slot];
  assign read_tile = tile[read_slot];
  assign receiving = beat_valid || beat_count != 5'd0;
  assign occupied = receiving || complete != 2'b00;

  // Check the framing and the dispatcher credits
  always @(posedge clk) begin
    if (rst_n === 1'b1 && beat_valid) begin
      assert (beat_last == (beat_count == 5'd31))
        else $error("input buffer: in_last on beat %0d", beat_count);
      assert (!complete[write_slot])
        else $error("input buffer: beat into a full slot");
    end
    if (rst_n === 1'b1 && release_slot) begin
      assert (complete[read_slot])
        else $error("input buffer: release of an empty slot");
    end
  end

endmodule
