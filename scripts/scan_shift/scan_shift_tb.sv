`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 28;
`else
  localparam int CHAINS = 6;
`endif

  localparam real PERIOD = 40.0;
  localparam int PATTERN = 160;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // the resets stay asserted, so a reset that test_mode does not hold off clears the chain
  shg_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b0),
    .evt_valid  (1'b0),
    .evt_ready  (),
    .evt_keep   (2'b00),
    .evt_data   (64'd0),
    .clk_rdo    (clk),
    .rst_rdo_n  (1'b0),
    .rdo_valid  (),
    .rdo_ready  (1'b0),
    .rdo_data   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // the top releases the partition's reset while test_mode is high
  shg_partition dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .inc_valid  (2'b00),
    .inc_lane0  (14'd0),
    .inc_lane1  (14'd0),
    .room       (),
    .drain_req  (1'b0),
    .drain_ack  (),
    .dump_req   (1'b0),
    .dump_done  (),
    .rec_valid  (),
    .rec_data   (),
    .rec_credit (1'b0),
    .init_done  ()
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int unsigned seed = 1;
  string level = "partition";

  // bits driven into and seen at each chain, by shift cycle
  logic driven [CHAINS][];
  logic seen [CHAINS][];

  // a walking one between runs of zeros, then pseudo-random bits of the chain's own
  function automatic void make_pattern(int chain, int cycles);
    logic [31:0] state;

    state = seed * 32'h9e3779b9 + (chain + 1) * 32'h85ebca6b;
    if (state == 0) begin
      state = 32'h1;
    end
    driven[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (cycle < 32) begin
        driven[chain][cycle] = (cycle == 12 + chain % 8);
      end else begin
        driven[chain][cycle] = state[0];
      end
    end
  endfunction

  // the lag at which the pattern of a chain appears at an output, or -1
  function automatic int find_lag(int source, int output_chain, int cycles);
    for (int lag = 0; lag + PATTERN <= cycles; lag++) begin
      bit match;

      match = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN && match; bit_index++) begin
        if (seen[output_chain][lag + bit_index] !== driven[source][bit_index]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failures;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("level=%s", level));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL %s chain %0d, no length given", level, chain);
        $fatal(1);
      end
      inverted[chain] = $test$plusargs($sformatf("invert%0d=1", chain));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // enough cycles to see the pattern at twice the longest chain, for the diagnosis
    cycles = 2 * longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
      seen[chain] = new[cycles];
    end

    // scan_in changes and scan_out is read at the falling edge
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven[chain][cycle];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain] ^ inverted[chain];
      end
    end

    // each chain gives back its pattern after exactly its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_bad;
      int lag;
      int other;

      first_bad = -1;
      other = -1;
      for (int bit_index = 0; bit_index < PATTERN && first_bad < 0; bit_index++) begin
        if (seen[chain][length[chain] - 1 + bit_index] !== driven[chain][bit_index]) begin
          first_bad = bit_index;
        end
      end
      if (first_bad < 0) begin
        $display("SCAN pass %s chain %0d, length %0d", level, chain, length[chain]);
        continue;
      end

      failures++;
      lag = find_lag(chain, chain, cycles);
      for (int source = 0; source < CHAINS && lag < 0 && other < 0; source++) begin
        if (source != chain && find_lag(source, chain, cycles) >= 0) begin
          other = source;
        end
      end
      if (lag >= 0) begin
        $display("SCAN FAIL %s chain %0d, length %0d expected, its pattern appears after %0d cycles", level, chain, length[chain], lag + 1);
      end else if (other >= 0) begin
        $display("SCAN FAIL %s chain %0d, scan_out[%0d] gives the pattern of scan_in[%0d]", level, chain, chain, other);
      end else begin
        $display("SCAN FAIL %s chain %0d, length %0d expected, bit %0d of the pattern came out as %b for %b, and the pattern never appears",
                 level, chain, length[chain], first_bad, seen[chain][length[chain] - 1 + first_bad], driven[chain][first_bad]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %s, %0d chains", level, CHAINS);
      $finish;
    end
    $display("SCAN FAIL %s, %0d of %0d chains", level, failures, CHAINS);
    $fatal(1);
  end

endmodule
