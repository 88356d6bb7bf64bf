module shg_bank_buffer
  import shg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      read_cycle,
  input  logic [1:0]                lane_valid,
  input  logic [1:0][WORD_BITS-1:0] lane_word,
  input  logic [1:0][2:0]           lane_counter,
  output logic [1:0]                lane_accept,
  input  logic                      pick_allowed,
  input  logic                      read_next,
  input  logic [WORD_BITS-1:0]      read_next_word,
  input  logic                      write_next,
  input  logic [WORD_BITS-1:0]      write_next_word,
  output logic                      pick,
  output logic [WORD_BITS-1:0]      pick_word,
  output logic                      leaving,
  output logic [31:0]               leaving_counts,
  output logic                      empty
);

  localparam int ENTRIES = BUFFER_ENTRIES;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0][WORD_BITS-1:0] word;
  logic [ENTRIES-1:0][7:0][3:0] counts;

  // lane decode
  logic [7:0] counter0;
  logic [7:0] counter1;
  logic same_word;
  logic same_counter;

  assign counter0 = 8'd1 << lane_counter[0];
  assign counter1 = 8'd1 << lane_counter[1];
  assign same_word = lane_word[0] == lane_word[1];
  assign same_counter = same_word & (lane_counter[0] == lane_counter[1]);

  // free entries, from the valid flags alone
  // Lane 0 takes the lowest free entry and lane 1 the highest, which keeps each
  // choice a flat reduction. The two meet only when a single entry is free.
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;
  logic any_free;
  logic single_free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    localparam logic [ENTRIES-1:0] BELOW = ENTRIES'((1 << e) - 1);
    localparam logic [ENTRIES-1:0] ABOVE = ~ENTRIES'((2 << e) - 1);

    assign lowest_free[e] = ~valid[e] & (&(valid | ~BELOW));
    assign highest_free[e] = ~valid[e] & (&(valid | ~ABOVE));
  end

  assign any_free = ~&valid;
  assign single_free = |(lowest_free & highest_free);

  // compare
  logic [ENTRIES-1:0] hit0;
  logic [ENTRIES-1:0] hit1;
  logic [ENTRIES-1:0] full0;
  logic [ENTRIES-1:0] full1;
  logic [ENTRIES-1:0] nearly_full1;
  logic [ENTRIES-1:0] saturated;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    logic [7:0] at_fifteen;
    logic [7:0] at_fourteen;

    for (genvar c = 0; c < 8; c++) begin : g_counter
      assign at_fifteen[c] = counts[e][c] == 4'd15;
      assign at_fourteen[c] = counts[e][c] == 4'd14;
    end

    assign open[e] = valid[e] & ~closed[e];
    assign hit0[e] = open[e] & (word[e] == lane_word[0]);
    assign hit1[e] = open[e] & (word[e] == lane_word[1]);
    assign full0[e] = |(at_fifteen & counter0);
    assign full1[e] = |(at_fifteen & counter1);
    assign nearly_full1[e] = |(at_fourteen & counter1);
    assign saturated[e] = |at_fifteen;
  end

  // bump and allocate
  // A lane whose word is open in the buffer never allocates, and lane 1 on the
  // word that lane 0 allocates joins that entry, so one word has one open entry.
  logic any_hit0;
  logic any_hit1;
  logic allocate0;
  logic share;
  logic allocate1;
  logic [ENTRIES-1:0] bump0;
  logic [ENTRIES-1:0] bump1;
  logic [ENTRIES-1:0] new0;
  logic [ENTRIES-1:0] new1;
  logic [ENTRIES-1:0] join1;

  assign any_hit0 = |hit0;
  assign any_hit1 = |hit1;
  assign allocate0 = lane_valid[0] & ~any_hit0 & any_free;
  assign share = lane_valid[0] & same_word;
  assign allocate1 = lane_valid[1] & ~any_hit1 & ~share & any_free & ~(allocate0 & single_free);

  // lane 1 on lane 0's counter needs room for two
  assign bump0 = {ENTRIES{lane_valid[0]}} & hit0 & ~full0;
  assign bump1 = {ENTRIES{lane_valid[1]}} & hit1 & ~full1 & ~({ENTRIES{same_counter}} & bump0 & nearly_full1);
  assign new0 = {ENTRIES{lane_valid[0] & ~any_hit0}} & lowest_free;
  assign new1 = {ENTRIES{allocate1}} & highest_free;
  assign join1 = {ENTRIES{lane_valid[1] & same_word}} & new0;

  assign lane_accept[0] = (|bump0) | allocate0;
  assign lane_accept[1] = (|bump1) | allocate1 | (lane_valid[1] & share & allocate0);

  // drain choice, saturated entries first, then the oldest
  // The words that a pick must avoid, the one read at an even edge and the one
  // written at the odd edge after it, are known in the cycle before that even
  // edge, so each entry's conflict is registered there.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] winner;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] blocked_next;
  logic [1:0] lane_blocked;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_blocked
    assign lane_blocked[lane] = (read_next & (lane_word[lane] == read_next_word)) | (write_next & (lane_word[lane] == write_next_word));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    logic entry_blocked;

    assign entry_blocked = (read_next & (word[e] == read_next_word)) | (write_next & (word[e] == write_next_word));
    assign blocked_next[e] = new0[e] ? lane_blocked[0] : (new1[e] ? lane_blocked[1] : entry_blocked);
    assign candidate[e] = open[e] & ~blocked[e];
  end

  // the conflicts load only at read edges, every second cycle
  logic blocked_clk;

  shg_clock_gate u_blocked_gate (
    .clk         (clk),
    .enable      (read_cycle),
    .test_enable (test_mode),
    .gated_clk   (blocked_clk)
  );

  always_ff @(posedge blocked_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= blocked_next;
    end
  end

  assign urgent = candidate & saturated;
  assign choice = (|urgent) ? urgent : candidate;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_winner
    assign winner[e] = choice[e] & (&(~choice | older[e]));
  end

  assign pick = pick_allowed & (|candidate);

  always_comb begin
    pick_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_word = pick_word | ({WORD_BITS{winner[e]}} & word[e]);
    end
  end

  // closed entry, read at the next even edge
  assign leaving = |closed;

  always_comb begin
    leaving_counts = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      leaving_counts = leaving_counts | ({32{closed[e]}} & counts[e]);
    end
  end

  assign empty = ~|valid;

  // entry flags
  // The flags change only when an entry is made, picked or closed, which at the
  // full event rate is a small share of the cycles in each bank, so they and the
  // age order are clocked only then.
  logic made;
  logic flags_clk;
  logic age_clk;

  assign made = |(new0 | new1);

  shg_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (made | pick | leaving),
    .test_enable (test_mode),
    .gated_clk   (flags_clk)
  );

  shg_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (made),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      closed <= '0;
    end else begin
      valid <= (valid & ~({ENTRIES{read_cycle}} & closed)) | new0 | new1;
      closed <= {ENTRIES{pick}} & winner;
    end
  end

  // entry payloads
  // A bump needs only its own entry's hit, so its sum is formed early and the
  // late allocation decision only selects between it and a fresh count.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic word_clk;
    logic counts_clk;
    logic created;
    logic joined;
    logic [7:0][3:0] counts_next;

    assign created = new0[e] | new1[e];
    assign joined = new1[e] | join1[e];

    for (genvar c = 0; c < 8; c++) begin : g_counter
      logic [3:0] bumped;
      logic [1:0] fresh;

      assign bumped = counts[e][c] + {3'd0, bump0[e] & counter0[c]} + {3'd0, bump1[e] & counter1[c]};
      assign fresh = {1'b0, new0[e] & counter0[c]} + {1'b0, joined & counter1[c]};
      assign counts_next[c] = created ? {2'b00, fresh} : bumped;
    end

    shg_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (created),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    shg_clock_gate u_counts_gate (
      .clk         (clk),
      .enable      (created | bump0[e] | bump1[e]),
      .test_enable (test_mode),
      .gated_clk   (counts_clk)
    );

    logic [WORD_BITS-1:0] stored_word;
    logic [7:0][3:0] stored_counts;

    always_ff @(posedge word_clk) begin
      stored_word <= new0[e] ? lane_word[0] : lane_word[1];
    end

    always_ff @(posedge counts_clk) begin
      stored_counts <= counts_next;
    end

    assign word[e] = stored_word;
    assign counts[e] = stored_counts;
  end

  // age order, older[i][j] set when entry i is older than entry j
  // Only the pairs with i below j are stored. Of two entries made at one edge,
  // lane 0's is the older.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age
      if (i < j) begin : g_stored
        logic made_i;
        logic made_j;
        logic first_older;

        assign made_i = new0[i] | new1[i];
        assign made_j = new0[j] | new1[j];

        always_ff @(posedge age_clk or negedge rst_n) begin
          if (!rst_n) begin
            first_older <= 1'b0;
          end else if (made_i & made_j) begin
            first_older <= new0[i];
          end else if (made_j) begin
            first_older <= 1'b1;
          end else if (made_i) begin
            first_older <= 1'b0;
          end
        end

        assign older[i][j] = first_older;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = ~older[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // checks
  one_closed: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(closed));
  one_winner: assert property (@(posedge clk) disable iff (!rst_n) pick |-> $onehot(winner));
  single_hit0: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit0));
  single_hit1: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit1));

endmodule
