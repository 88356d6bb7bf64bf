`timescale 1ns/1ps

module credit_tb;
  import shg_pkg::*;

  localparam int INIT_LIMIT = 3000;
  localparam int BEAT_LIMIT = 4000;
  localparam int CARRY_LIMIT = 2000;
  localparam int DUMP_LIMIT = 8000;
  localparam int RETURN_LIMIT = 64;
  localparam int WINDOW_RECORDS = 512;
  localparam int CREDIT_BITS = $clog2(TOP_RECORD_DEPTH + 1);

  // table entry of rings 0 and 0, valid with plane 0
  localparam logic [31:0] TABLE_WORD = 32'h4000_0080;
  localparam logic [31:0] MARKER_WORD = 32'h8000_0001;

  // 128 beats of two events wrap one counter once
  localparam int CARRY_BEATS = 128;

  logic clk_core = 1'b0;
  logic clk_rdo = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rdo_n = 1'b0;
  logic evt_valid = 1'b0;
  logic [1:0] evt_keep = 2'b00;
  logic [63:0] evt_data = 64'd0;
  wire evt_ready;
  wire rdo_valid;
  wire [63:0] rdo_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  shg_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_keep   (evt_keep),
    .evt_data   (evt_data),
    .clk_rdo    (clk_rdo),
    .rst_rdo_n  (rst_rdo_n),
    .rdo_valid  (rdo_valid),
    .rdo_ready  (1'b1),
    .rdo_data   (rdo_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #4.0 clk_core = ~clk_core;
  always #5.0 clk_rdo = ~clk_rdo;

  // record port, credit counter and waiting records of each partition
  logic [PARTITIONS-1:0] rec_valid;
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] credits;
  logic [PARTITIONS-1:0] waiting;
  logic refused;
  logic dumping;
  logic dump_done;

  assign rec_valid = dut.rec_valid;
  assign credits[0] = dut.u_partition0.u_records.credits;
  assign credits[1] = dut.u_partition1.u_records.credits;
  assign credits[2] = dut.u_partition2.u_records.credits;
  assign credits[3] = dut.u_partition3.u_records.credits;
  assign waiting[0] = dut.u_partition0.u_records.count != '0;
  assign waiting[1] = dut.u_partition1.u_records.count != '0;
  assign waiting[2] = dut.u_partition2.u_records.count != '0;
  assign waiting[3] = dut.u_partition3.u_records.count != '0;
  assign refused = dut.record_valid & ~dut.record_accept;
  assign dumping = dut.u_partition0.dump_active;
  assign dump_done = dut.dump_done[0];

  task automatic fail(string why);
    $display("CREDIT FAIL %s", why);
    $finish;
  endtask

  // Crystals 144 + 6p and 54 + 6p on ring 0 give angle 3p + 1 and radial bin 26,
  // so in quarter 0 they reach partition p, bank 2, word 2 and counter 6.
  function automatic logic [31:0] event_word(int partition);
    logic [7:0] crystal_a;
    logic [7:0] crystal_b;
    crystal_a = 8'(144 + 6 * partition);
    crystal_b = 8'(54 + 6 * partition);
    return {12'd0, crystal_b, 4'd0, crystal_a};
  endfunction

  // Inputs change and outputs are read at the falling edge, where every register
  // of the rising edge before has settled.
  task automatic wait_ready(int limit, string what);
    int waited = 0;
    while (evt_ready !== 1'b1) begin
      if (++waited > limit) begin
        fail($sformatf("evt_ready stayed low for %0d cycles %s", limit, what));
      end
      @(negedge clk_core);
    end
  endtask

  task automatic send(logic [1:0] keep, logic [63:0] data, int beats);
    int taken = 0;
    int waited = 0;
    evt_valid = 1'b1;
    evt_keep = keep;
    evt_data = data;
    while (taken < beats) begin
      if (evt_ready === 1'b1) begin
        taken++;
      end else if (++waited > BEAT_LIMIT) begin
        fail($sformatf("only %0d of %0d beats taken in %0d cycles", taken, beats, BEAT_LIMIT));
      end
      @(negedge clk_core);
    end
    evt_valid = 1'b0;
    evt_keep = 2'b00;
    evt_data = 64'd0;
  endtask

  // Every record sent waits in its partition's queue until the credit counter gains
  // one. The top returns credits in the order of its record FIFO, so the oldest
  // record owns the credit that comes back.
  bit watching = 1'b0;
  int cycle = 0;
  int sent [PARTITIONS][$];
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] previous;
  int held [PARTITIONS];
  int loops [PARTITIONS];
  int loop_shortest = 0;
  int loop_longest = 0;
  int return_longest = 0;
  int stalls = 0;

  // dump window of partition 0, closed at the first record that the top refuses
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  string window_end = "";
  int window_first = 0;
  int window_last = 0;
  int window_records = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      cycle++;

      // loops of the credits that came back
      for (int part = 0; part < PARTITIONS; part++) begin
        int returned;
        if (rec_valid[part]) begin
          sent[part].push_back(cycle);
        end
        returned = int'(credits[part]) - int'(previous[part]) + int'(rec_valid[part]);
        if (returned < 0 || returned > 1) begin
          fail($sformatf("credit counter of partition %0d went from %0d to %0d with rec_valid %b",
                         part, previous[part], credits[part], rec_valid[part]));
        end
        if (returned == 1) begin
          int loop;
          if (sent[part].size() == 0) begin
            fail($sformatf("partition %0d gained a credit with no record outstanding", part));
          end
          loop = cycle - sent[part].pop_front() + 1;
          loop_shortest = (loop_shortest == 0 || loop < loop_shortest) ? loop : loop_shortest;
          loop_longest = loop > loop_longest ? loop : loop_longest;
          return_longest = loop - 1 > return_longest ? loop - 1 : return_longest;
          loops[part]++;
        end
        if (sent[part].size() != 0 && cycle - sent[part][0] > RETURN_LIMIT) begin
          fail($sformatf("no credit came back to partition %0d within %0d cycles of its record", part, RETURN_LIMIT));
        end
        previous[part] = credits[part];

        // a record held back only for want of a credit
        if (waiting[part] && credits[part] == '0) begin
          stalls++;
        end
      end

      if (refused) begin
        watching = 1'b0;
        window_closed = 1'b1;
        window_end = "the carry queue refused a record";
      end else if (dumping && rec_valid[0]) begin
        if (!window_open) begin
          window_open = 1'b1;
          window_first = cycle;
        end
        window_last = cycle;
        window_records++;
      end else if (window_open && dump_done) begin
        watching = 1'b0;
        window_closed = 1'b1;
        window_end = "the dump of partition 0 ended";
      end
    end
  end

  initial begin
    int waited;

    // reset and bank clear
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_rdo_n = 1'b1;
    wait_ready(INIT_LIMIT, "after reset");

    for (int part = 0; part < PARTITIONS; part++) begin
      held[part] = int'(credits[part]);
      previous[part] = credits[part];
    end
    watching = 1'b1;

    send(2'b01, {32'd0, TABLE_WORD}, 1);

    // one carry from each partition in turn, so the arbiter serves one at a time
    for (int part = 0; part < PARTITIONS; part++) begin
      send(2'b11, {event_word(part), event_word(part)}, CARRY_BEATS);
      waited = 0;
      while (loops[part] == 0) begin
        if (++waited > CARRY_LIMIT) begin
          fail($sformatf("partition %0d sent no carry within %0d cycles", part, CARRY_LIMIT));
        end
        @(negedge clk_core);
      end
    end

    // a frame marker, whose dump gives one record a cycle from partition 0
    send(2'b01, {32'd0, MARKER_WORD}, 1);
    waited = 0;
    while (!window_closed) begin
      if (++waited > DUMP_LIMIT) begin
        fail($sformatf("the dump window did not close within %0d cycles, %0d records seen", DUMP_LIMIT, window_records));
      end
      @(negedge clk_core);
    end

    if (window_records < WINDOW_RECORDS) begin
      fail($sformatf("only %0d dump records before %s, at least %0d needed", window_records, window_end, WINDOW_RECORDS));
    end

    $display("CREDIT HELD %0d %0d %0d %0d credits in partitions 0 to 3 at rest", held[0], held[1], held[2], held[3]);
    $display("CREDIT RETURN %0d cycles from a record on the partition output to its credit in the counter", return_longest);
    $display("CREDIT ROUND_TRIP %0d cycles, shortest %0d, over %0d %0d %0d %0d records of partitions 0 to 3",
             loop_longest, loop_shortest, loops[0], loops[1], loops[2], loops[3]);
    $display("CREDIT RATE %0.3f records per cycle, %0d records of the dump in cycles %0d to %0d, until %s",
             real'(window_records) / real'(window_last - window_first + 1), window_records, window_first, window_last, window_end);
    $display("CREDIT STALLS %0d cycles with a record waiting and no credit, over %0d cycles", stalls, cycle);
    $finish;
  end

endmodule
