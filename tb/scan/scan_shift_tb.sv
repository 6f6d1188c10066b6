// Scan shift testbench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam int SNAPSHOTS = 32;

  // Both clocks shift at 100 MHz. hclk trails clk by a quarter period so that the two domains
  // never share an edge.
  localparam real PERIOD_NS = 10.0;
  localparam real HCLK_OFFSET_NS = 2.5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  fbc_top dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .hclk     (hclk),
    .hresetn  (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  fbc_engine dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // QN of every listed flop, in the order of the flop table
  scan_shift_probe probe ();

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  // Chain table
  int length [CHAINS];
  bit on_hclk [CHAINS];
  int out_port [CHAINS];
  bit out_inverted [CHAINS];
  int longest = 0;
  int walk_cycles;
  int random_cycles;
  int total_cycles;
  int unsigned seed = 1;

  // Stimulus and what came out, one bit a shift cycle
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Flop table and the QN that each flop showed at each snapshot edge
  int flop_chain [];
  int flop_position [];
  bit flop_inverted [];
  string flop_name [];
  logic [SNAPSHOTS-1:0] held [];
  int snapshot_edge [SNAPSHOTS];

  bit failed [CHAINS];

  // Step a xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_f491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Read the chain table
  task automatic read_chains();
    string path;
    string clock;
    int file;
    int index;
    int port;
    int flops;
    int inverted;
    int seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    foreach (seen[c]) seen[c] = 0;
    while ($fscanf(file, "%d %d %s %d %d", index, port, clock, flops, inverted) == 5) begin
      if (index < 0 || index >= CHAINS || port < 0 || port >= CHAINS || flops < 1) begin
        $fatal(1, "bad chain table row: %0d %0d %s %0d", index, port, clock, flops);
      end
      if (clock != "clk" && clock != "hclk") begin
        $fatal(1, "chain %0d: unknown clock %s", index, clock);
      end
      length[index] = flops;
      on_hclk[index] = (clock == "hclk");
      out_port[index] = port;
      out_inverted[index] = inverted[0];
      seen[index]++;
    end
    $fclose(file);
    foreach (seen[c]) begin
      if (seen[c] != 1) begin
        $fatal(1, "chain %0d appears %0d times in %s", c, seen[c], path);
      end
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // Read the flop table
  // Row b names the flop whose QN is bit b of the probe, with its chain, its position counted from
  // scan_in and whether it holds the scan_in bit inverted.
  task automatic read_flops();
    string path;
    string name;
    int file;
    int chain;
    int position;
    int inverted;
    int count = 0;
    int listed [CHAINS];

    if (!$value$plusargs("flops=%s", path)) begin
      $fatal(1, "no +flops=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open flop table %s", path);
    end
    flop_chain = new[probe.FLOPS];
    flop_position = new[probe.FLOPS];
    flop_inverted = new[probe.FLOPS];
    flop_name = new[probe.FLOPS];
    held = new[probe.FLOPS];
    foreach (listed[c]) listed[c] = 0;
    while ($fscanf(file, "%d %d %d %s", chain, position, inverted, name) == 4) begin
      if (count >= probe.FLOPS || chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
        $fatal(1, "bad flop table row %0d: %0d %0d %0d %s", count, chain, position, inverted, name);
      end
      flop_chain[count] = chain;
      flop_position[count] = position;
      flop_inverted[count] = inverted[0];
      flop_name[count] = name;
      listed[chain]++;
      count++;
    end
    $fclose(file);
    if (count != probe.FLOPS) begin
      $fatal(1, "%s lists %0d flops, the probe holds %0d", path, count, probe.FLOPS);
    end
    foreach (listed[c]) begin
      if (listed[c] != length[c]) begin
        $fatal(1, "%s lists %0d flops of chain %0d, which has %0d", path, listed[c], c, length[c]);
      end
    end
  endtask

  // Build each chain's stimulus
  // A single 1 in a field of zeros comes first, at a position that differs from chain to chain so
  // that crossed chains of equal length show, then a random stream and zeros until the last bit
  // has left every chain. The random stream is twice the longest chain, so that a chain of up to
  // twice its length still shows a long random run when a failure is diagnosed.
  task automatic make_patterns();
    logic [31:0] state;

    walk_cycles = longest + 32;
    random_cycles = 2 * longest + 32;
    total_cycles = walk_cycles + random_cycles + longest;
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need %0d cycles, more than %0d", longest, total_cycles, MAX_CYCLES);
    end
    for (int c = 0; c < CHAINS; c++) begin
      state = seed * 32'h9e37_79b9 + c + 1;
      for (int n = 0; n < total_cycles; n++) begin
        if (n < walk_cycles) begin
          pattern[c][n] = (n == 1 + c);
        end else if (n < walk_cycles + random_cycles) begin
          state = next_random(state);
          pattern[c][n] = state[16];
        end else begin
          pattern[c][n] = 1'b0;
        end
      end
    end

    // Spread the snapshots over the edges at which every flop of every chain holds a random bit
    for (int s = 0; s < SNAPSHOTS; s++) begin
      snapshot_edge[s] = walk_cycles + longest - 1 + s * (random_cycles - longest + 1) / SNAPSHOTS;
    end
  endtask

  // Expected scan_out after rising edge n
  // The chain file gives the output's inversion, since every SDFH stage and every inverter on the
  // path inverts.
  function automatic logic expected_bit(input int chain, input int flops, input int n);
    return pattern[chain][n - flops + 1] ^ out_inverted[chain];
  endfunction

  // Expected QN of a flop at snapshot s if it stood at a position with the given inversion
  function automatic logic expected_qn(input int chain, input int position, input bit inverted, input int s);
    return ~(pattern[chain][snapshot_edge[s] - position] ^ inverted);
  endfunction

  // Shift every chain of one clock
  // scan_in changes at the falling edge, and scan_out is read there too, half a cycle after
  // the rising edge that moved it.
  task automatic shift_domain(input bit hclk_domain);
    string name = hclk_domain ? "hclk" : "clk";
    int chains = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (on_hclk[c] == hclk_domain) chains++;
    end
    if (chains == 0) return;
    $display("[%t] %s: shifting %0d chains for %0d cycles", $realtime, name, chains, total_cycles);

    for (int n = 0; n < total_cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c] == hclk_domain) scan_in[c] = pattern[c][n];
      end
      if (hclk_domain) begin
        @(posedge hclk);
        @(negedge hclk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c] == hclk_domain) observed[c][n] = scan_out[out_port[c]];
      end
      for (int s = 0; s < SNAPSHOTS; s++) begin
        if (snapshot_edge[s] != n) continue;
        foreach (held[f]) begin
          if (on_hclk[flop_chain[f]] == hclk_domain) held[f][s] = probe.qn[f];
        end
      end
      if ((n + 1) % 2000 == 0) begin
        $display("[%t] %s: %0d of %0d cycles", $realtime, name, n + 1, total_cycles);
      end
    end
  endtask

  // Find a length that explains a chain's output
  // Returns the number of flops, up to twice the longest chain, for which the output of chain
  // 'chain' follows the input of chain 'source' exactly, or 0 if there is none.
  function automatic int explaining_length(input int chain, input int source);
    for (int flops = 1; flops <= 2 * longest; flops++) begin
      bit match = 1'b1;
      for (int n = flops - 1; n < total_cycles && match; n++) begin
        if (observed[chain][n] !== (pattern[source][n - flops + 1] ^ flops[0] ^ out_inverted[chain] ^ length[chain][0])) match = 1'b0;
      end
      if (match) return flops;
    end
    return 0;
  endfunction

  // Compare one chain and report it
  task automatic check_chain(input int c);
    int mismatches = 0;
    int first = -1;
    int checked = 0;
    int other;
    int flops;

    for (int n = length[c] - 1; n < total_cycles; n++) begin
      checked++;
      if (observed[c][n] !== expected_bit(c, length[c], n)) begin
        mismatches++;
        if (first < 0) first = n;
      end
    end
    if (mismatches == 0) begin
      $display("chain %0d on %s: %0d flops, %0d bits checked, pass", c, on_hclk[c] ? "hclk" : "clk",
               length[c], checked);
      return;
    end

    failed[c] = 1'b1;
    $error("chain %0d on %s: %0d flops expected, %0d of %0d bits wrong, first after edge %0d (got %b, expected %b)",
           c, on_hclk[c] ? "hclk" : "clk", length[c], mismatches, checked, first, observed[c][first],
           expected_bit(c, length[c], first));
    flops = explaining_length(c, c);
    if (flops > 0) begin
      $display("chain %0d: the output follows its own scan_in through %0d flops", c, flops);
      return;
    end
    for (other = 0; other < CHAINS; other++) begin
      if (other == c) continue;
      flops = explaining_length(c, other);
      if (flops > 0) begin
        $display("chain %0d: the output follows scan_in[%0d] through %0d flops", c, other, flops);
        return;
      end
    end
    $display("chain %0d: the output follows no scan_in at any length (broken chain)", c);
  endtask

  // Find the position whose bits a flop held
  // Returns the position, with the inversion in 'inverted', or -1 if no position of the chain
  // explains every snapshot.
  function automatic int explaining_position(input int f, output bit inverted);
    int c = flop_chain[f];
    for (int position = 0; position < length[c]; position++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int s = 0; s < SNAPSHOTS && match; s++) begin
          if (held[f][s] !== expected_qn(c, position, polarity[0], s)) match = 1'b0;
        end
        if (match) begin
          inverted = polarity[0];
          return position;
        end
      end
    end
    return -1;
  endfunction

  // Compare the flops of one chain with their listed positions
  // Every flop must show at each snapshot the bit that entered scan_in as many edges before as its
  // position, inverted when the file says so. The first few wrong flops are explained.
  task automatic check_flops(input int c);
    int wrong = 0;
    int checked = 0;
    int position;
    bit inverted;

    foreach (held[f]) begin
      bit ok = 1'b1;
      int first = -1;
      if (flop_chain[f] != c) continue;
      for (int s = 0; s < SNAPSHOTS; s++) begin
        checked++;
        if (held[f][s] !== expected_qn(c, flop_position[f], flop_inverted[f], s)) begin
          ok = 1'b0;
          if (first < 0) first = s;
        end
      end
      if (ok) continue;
      wrong++;
      if (wrong > 8) continue;
      $error("chain %0d position %0d: %s shows QN %b after edge %0d, expected %b",
             c, flop_position[f], flop_name[f], held[f][first], snapshot_edge[first],
             expected_qn(c, flop_position[f], flop_inverted[f], first));
      position = explaining_position(f, inverted);
      if (position < 0) begin
        $display("chain %0d position %0d: %s holds the bits of no position of the chain", c, flop_position[f], flop_name[f]);
      end else begin
        $display("chain %0d position %0d: %s holds the bits of position %0d with inversion %0d (listed: position %0d, inversion %0d)",
                 c, flop_position[f], flop_name[f], position, inverted, flop_position[f], flop_inverted[f]);
      end
    end
    if (wrong == 0) begin
      $display("chain %0d flops: %0d in place at %0d edges, pass", c, length[c], SNAPSHOTS);
    end else begin
      failed[c] = 1'b1;
      $display("chain %0d flops: %0d of %0d not at their listed position", c, wrong, length[c]);
    end
  endtask

  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    read_flops();
    make_patterns();
    $display("[%t] %0d chains, longest %0d flops, walking one for %0d cycles, random for %0d, seed %0d",
             $realtime, CHAINS, longest, walk_cycles, random_cycles, seed);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
      check_flops(c);
      if (failed[c]) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
