`timescale 1ns/1ps

module shg_tb;
  import shg_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // release synchronizer and the evt_ready flop come on top of the specification's 2,000 cycles
  localparam int INIT_LIMIT = 2004;

  // beats that may still be taken after a configuration word or marker before evt_ready falls
  localparam int BEATS_AFTER_HOLD = 1;

  // clk_rdo cycles from the header's beat to the last residual beat with the board always ready, at the
  // specification's one record a cycle, plus the wait for the first residuals behind the header
  localparam int DUMP_CYCLE_LIMIT = 2 * RESIDUAL_BEATS + 64;

  // phase of the first row of each carry storm round, in clk_core cycles from the core reset
  localparam int STORM_PHASE = 0;

  // saturating bursts on each bank in the workload
  localparam int ENTRY_BURSTS = 32;

  logic clk_core = 1'b0;
  logic clk_rdo = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rdo_n = 1'b1;
  logic evt_valid = 1'b0;
  logic [1:0] evt_keep = 2'b00;
  logic [63:0] evt_data = 64'd0;
  logic rdo_ready = 1'b0;
  wire evt_ready;
  wire rdo_valid;
  wire [63:0] rdo_data;
  wire [27:0] scan_out;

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
    .rdo_ready  (rdo_ready),
    .rdo_data   (rdo_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (28'd0),
    .scan_out   (scan_out)
  );

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 8.0;
  real rdo_period = 10.0;
  real watchdog_ns = 3_000_000.0;

  shg_report report;
  shg_random rng;
  shg_random timing_rng;
  shg_stimulus stimulus;
  shg_model model;
  shg_checker readout;

  longint unsigned core_cycles = 0;
  longint unsigned rdo_cycles = 0;
  longint unsigned beats_taken = 0;
  longint unsigned events_taken = 0;
  int frame_number = 0;
  int quarter = 0;
  bit checking = 1'b0;
  bit noise = 1'b0;

  // clocks

  initial begin
    #0.001;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  real rdo_phase = 0.0;

  initial begin
    #0.002;
    #(rdo_phase);
    forever #(rdo_period / 2) clk_rdo = ~clk_rdo;
  end

  // event driver

  typedef struct {
    bit valid;
    bit [1:0] keep;
    bit [63:0] data;
  } slot_t;

  slot_t slots[$];
  bit presenting = 1'b0;
  bit held_cycle = 1'b0;
  int early_allowed = 0;
  int early_beats = 0;
  shg_frame marker_frame;

  always @(posedge clk_core) begin
    core_cycles++;
    if (checking) begin
      if (!rst_core_n && evt_ready !== 1'b0) report.fail("evt_ready is not low during rst_core_n");
      else if ($isunknown(evt_ready)) report.fail("evt_ready is unknown");
    end
    if (evt_valid && evt_ready === 1'b1 && rst_core_n) begin
      presenting = 1'b0;
      if (checking) begin
        bit [1:0] kind0;
        bit [1:0] kind1;
        bit early;
        kind0 = evt_data[31:30];
        kind1 = evt_data[63:62];
        early = held_cycle && early_allowed > 0;
        if (early) early_allowed--;
        else if (held_cycle) begin
          if (early_beats == 0) report.fail("evt_ready stayed high after a configuration word or marker");
          early_beats++;
        end else begin
          if (marker_frame != null) begin
            if (!readout.past_dump(marker_frame))
              report.fail($sformatf("a beat was taken before frame %0d had been dumped", marker_frame.number));
          end
          marker_frame = null;
        end
        model.beat(evt_keep, evt_data);
        beats_taken++;
        if (evt_keep[0] && kind0 == 2'b00) events_taken++;
        if (evt_keep[1] && kind1 == 2'b00) events_taken++;
        held_cycle = (evt_keep[0] && kind0 inside {2'b01, 2'b10}) || (evt_keep[1] && kind1 inside {2'b01, 2'b10});
        if (held_cycle && !early) early_allowed = BEATS_AFTER_HOLD;
        if (early) held_cycle = 1'b1;
        if ((evt_keep[0] && kind0 == 2'b10) || (evt_keep[1] && kind1 == 2'b10))
          marker_frame = model.list.frames[model.list.frames.size() - 2];
      end
    end else held_cycle = 1'b0;
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #(core_period / 4);
      if (noise) begin
        evt_valid = timing_rng.chance(50);
        evt_keep = 2'(timing_rng.next());
        evt_data = {timing_rng.next(), timing_rng.next()};
      end else if (!presenting && slots.size() > 0 && slots[0].valid) begin
        slot_t slot;
        slot = slots.pop_front();
        evt_valid = 1'b1;
        evt_keep = slot.keep;
        evt_data = slot.data;
        presenting = 1'b1;
      end else if (!presenting) begin
        if (slots.size() > 0) void'(slots.pop_front());
        evt_valid = 1'b0;
        evt_keep = 2'(timing_rng.next());
        evt_data = {timing_rng.next(), timing_rng.next()};
      end
    end
  end

  // readout ready

  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  initial begin
    forever begin
      @(posedge clk_rdo);
      #(rdo_period / 4);
      case (ready_mode)
        READY_HIGH: rdo_ready = 1'b1;
        READY_TOGGLE: rdo_ready = !rdo_ready;
        READY_RANDOM: rdo_ready = timing_rng.chance(ready_percent);
        default: rdo_ready = 1'b0;
      endcase
    end
  end

  // readout monitor

  bit core_window = 1'b0;
  int core_window_edges = 0;
  bit dump_timed = 1'b0;
  longint unsigned header_cycle;
  int dumps_timed = 0;
  longint unsigned slowest_dump = 0;

  always @(posedge clk_rdo) begin
    rdo_cycles++;
    if (checking) begin
      if (rdo_ready !== 1'b1 || !rst_rdo_n || !rst_core_n) dump_timed = 1'b0;

      if (rdo_valid === 1'b1 && rdo_ready === 1'b1) begin
        int state_before;
        state_before = readout.state;
        if ($isunknown(rdo_data)) report.fail("rdo_data is unknown in a beat");
        else readout.beat(rdo_data);

        // dump rate
        if (state_before == shg_checker::IDLE && readout.state == shg_checker::DUMP) begin
          header_cycle = rdo_cycles;
          dump_timed = 1'b1;
        end else if (state_before == shg_checker::DUMP && readout.state != shg_checker::DUMP && dump_timed) begin
          longint unsigned length;
          length = rdo_cycles - header_cycle;
          dumps_timed++;
          if (length > slowest_dump) slowest_dump = length;
          if (length > DUMP_CYCLE_LIMIT)
            report.fail($sformatf("frame %0d took %0d clk_rdo cycles from header to last residual with rdo_ready high",
                                  readout.frame.number, length));
          dump_timed = 1'b0;
        end
      end

      if ((!rst_rdo_n || (!rst_core_n && !core_window)) && rdo_valid !== 1'b0)
        report.fail("rdo_valid is not low while a reset is asserted");
      else if ($isunknown(rdo_valid)) report.fail("rdo_valid is unknown");

      // beats of records written before a core reset may still leave in its first four clk_rdo cycles
      if (core_window) begin
        core_window_edges++;
        if (core_window_edges == 4) begin
          core_window = 1'b0;
          readout.restart(model.list);
        end
      end
    end
  end

  // resets as the board sees them

  bit init_pending = 1'b0;
  int init_cycles = 0;
  int init_longest = 0;

  always @(negedge rst_core_n) begin
    model.core_reset();
    marker_frame = null;
    held_cycle = 1'b0;
    core_window = 1'b1;
    core_window_edges = 0;
    init_pending = 1'b0;
    if (checking) begin
      #0.01;
      if (evt_ready !== 1'b0) report.fail("evt_ready does not fall with rst_core_n");
    end else begin
      // from a random start the reset nets may already be low, so flops clear only at their first edges
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_rdo);
      checking = 1'b1;
    end
  end

  longint unsigned release_cycle = 0;

  always @(posedge rst_core_n) begin
    init_pending = 1'b1;
    init_cycles = 0;
    release_cycle = core_cycles;
  end

  always @(negedge rst_rdo_n) begin
    // a queue emptied by a core reset holds nothing that this reset could lose
    if (checking && rst_core_n) readout.rdo_reset();
    #0.01;
    if (checking && rdo_valid !== 1'b0) report.fail("rdo_valid does not fall with rst_rdo_n");
  end

  always @(posedge clk_core) begin
    if (init_pending && rst_core_n) begin
      if (evt_ready === 1'b1) begin
        init_pending = 1'b0;
        if (init_cycles > init_longest) init_longest = init_cycles;
      end
      else if (rst_rdo_n) begin
        init_cycles++;
        if (init_cycles == INIT_LIMIT + 1)
          report.fail($sformatf("evt_ready is still low %0d clk_core cycles after rst_core_n rose", INIT_LIMIT));
      end
    end
  end

  // watchdog

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        report.fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      if (report.errors > report.shown_limit) finish_run();
    end
  end

  // stimulus helpers

  function automatic bit [31:0] junk();
    return rng.next();
  endfunction

  task automatic push(bit [1:0] keep, bit [31:0] lane0, bit [31:0] lane1);
    slot_t slot;
    slot.valid = 1'b1;
    slot.keep = keep;
    slot.data = {keep[1] ? lane1 : junk(), keep[0] ? lane0 : junk()};
    slots.push_back(slot);
  endtask

  task automatic push_gap(int length);
    slot_t slot;
    slot.valid = 1'b0;
    slot.keep = 2'b00;
    slot.data = 64'd0;
    repeat (length) slots.push_back(slot);
  endtask

  // two words a beat, or one in either lane, or an empty beat
  task automatic push_words(bit [31:0] words[$], int single_percent);
    while (words.size() > 0) begin
      int pattern = rng.below(100);
      if (rng.chance(3)) push_gap(1 + rng.below(3));
      if (pattern < single_percent / 8) push(2'b00, junk(), junk());
      else if (pattern < single_percent || words.size() == 1) begin
        if (rng.below(2) == 0) push(2'b01, words.pop_front(), 32'd0);
        else push(2'b10, 32'd0, words.pop_front());
      end else begin
        bit [31:0] first = words.pop_front();
        push(2'b11, first, words.pop_front());
      end
    end
  endtask

  function automatic bit [31:0] next_marker();
    frame_number = (frame_number + 1) & 16'hffff;
    return marker_word(frame_number, 14'(rng.next()));
  endfunction

  function automatic bit [31:0] hot_or_uniform(int hot[$], int hot_percent);
    int index = hot.size() > 0 && rng.chance(hot_percent) ? hot[rng.below(hot.size())] : stimulus.uniform_index();
    return stimulus.bin_word(quarter, index);
  endfunction

  task automatic push_traffic(int length, int hot_percent, int hot[$]);
    repeat (length) begin
      bit [31:0] lane0 = hot_or_uniform(hot, hot_percent);
      push(2'b11, lane0, hot_or_uniform(hot, hot_percent));
    end
  endtask

  task automatic push_table();
    bit [31:0] words[$];
    stimulus.standard_table(words);
    push_words(words, 20);
  endtask

  task automatic push_quarter(int value);
    push(2'b01, quarter_word(value, 22'(rng.next())), 32'd0);
    quarter = value;
  endtask

  task automatic core_cycles_wait(int length);
    repeat (length) @(posedge clk_core);
  endtask

  task automatic drain_slots();
    while (slots.size() > 0 || presenting) @(posedge clk_core);
  endtask

  task automatic wait_taken(longint unsigned beats);
    while (beats_taken < beats) @(posedge clk_core);
  endtask

  task automatic wait_readout();
    real start = $realtime;
    while (readout.busy()) begin
      @(posedge clk_rdo);
      if ($realtime - start > 1_000_000.0) begin
        report.fail("frames are not read out within 1 ms");
        break;
      end
    end
  endtask

  task automatic end_frame();
    push(2'b01, next_marker(), 32'd0);
    drain_slots();
    wait_readout();
  endtask

  task automatic wait_dump(int beat);
    while (!(readout.state == shg_checker::DUMP && readout.position >= beat)) @(posedge clk_rdo);
  endtask

  task automatic pulse_core_reset(int length, bit aligned = 1'b0);
    if (!aligned) #(rng.below(1000) * core_period / 1000.0);
    rst_core_n = 1'b0;
    #(length * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_rdo_reset(int length, bit aligned = 1'b0);
    if (!aligned) #(rng.below(1000) * rdo_period / 1000.0);
    rst_rdo_n = 1'b0;
    #(length * rdo_period);
    rst_rdo_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    #(rng.below(1000) * core_period / 1000.0);
    rst_core_n = 1'b0;
    rst_rdo_n = 1'b0;
    #(16 * core_period);
    rst_core_n = 1'b1;
    #(16 * (rdo_period - core_period));
    rst_rdo_n = 1'b1;
  endtask

  // the held event beat is the first access after a core reset, and the cleared tables reject it
  task automatic after_core_reset();
    slots.delete();
    push(2'b11, stimulus.bin_word(0, stimulus.uniform_index()), stimulus.bin_word(0, stimulus.uniform_index()));
    quarter = 0;
  endtask

  function automatic int carries_due();
    shg_frame frame = model.list.current();
    int due = 0;
    foreach (frame.count[i]) due += frame.count[i] / 256;
    return due;
  endfunction

  function automatic void hot_counters(ref int hot[$], input int length);
    repeat (length) hot.push_back(stimulus.uniform_index());
  endfunction

  // runs

  task automatic run_workload();
    int none[$];
    longint unsigned start_cycle;
    longint unsigned start_events;
    real start_ns;
    int window = 5000;
    real events_per_cycle;

    push_table();
    push_traffic(300, 0, none);
    wait_taken(40);
    push_traffic(window + 400, 0, none);
    wait_taken(200);

    start_cycle = core_cycles;
    start_events = events_taken;
    start_ns = $realtime;
    core_cycles_wait(window);
    if (slots.size() == 0) report.fail("the workload ran dry inside its window");
    events_per_cycle = real'(events_taken - start_events) / real'(core_cycles - start_cycle);
    $display("FIGURE events_per_cycle %0.3f", events_per_cycle);
    $display("FIGURE workload_from_ns %0.0f", start_ns);
    $display("FIGURE workload_to_ns %0.0f", $realtime);

    push_word_kinds();
    push_entry_sweep(ENTRY_BURSTS);
    push_carry_storm();
    push_full_residuals();

    // the marker in lane 1 of the burst keeps its lane 0 event in the frame
    push(2'b11, stimulus.bin_word(quarter, stimulus.uniform_index()), next_marker());
    push_traffic(100, 0, none);
    drain_slots();
    wait_readout();
  endtask

  // every word kind, outcome and lane position, then configuration writes beside events
  task automatic push_word_kinds();
    bit [31:0] words[$];
    bit [31:0] shuffled[$];
    int watched[$];
    int pair;
    int file;
    int line_number;
    int cases;
    string text;
    shg_model scratch;

    stimulus.fill_ignored = 1'b1;
    scratch = new();
    scratch.load_standard_table();

    // cases worked by hand from the mapping definition
    file = $fopen("tests/cases/mapping.txt", "r");
    if (file == 0) report.fail("tests/cases/mapping.txt cannot be read");
    else begin
      push_table();
      while ($fgets(text, file) > 0) begin
        int case_quarter;
        bit [31:0] word;
        string outcome_text;
        int partition;
        int bank;
        int word_index;
        int counter;
        int expected_outcome;
        int expected_index;
        int outcome;
        int index;
        line_number++;
        if (text.len() < 2 || text.substr(0, 0) == "#") continue;
        if ($sscanf(text, "%d %h %s %d %d %d %d", case_quarter, word, outcome_text, partition, bank, word_index,
                    counter) != 7) begin
          report.fail($sformatf("mapping.txt line %0d cannot be read", line_number));
          continue;
        end
        expected_outcome = outcome_text == "binned" ? COUNT_BINNED : outcome_text == "rejected" ? COUNT_REJECTED
                         : COUNT_FOREIGN;
        expected_index = expected_outcome == COUNT_BINNED ? counter_index(partition, bank, word_index, counter) : -1;
        scratch.quarter = case_quarter;
        outcome = scratch.map(word, index);
        if (outcome != expected_outcome || index != expected_index)
          report.fail($sformatf("model maps case %08h to %0d at %0d, the case says %0d at %0d", word, outcome, index,
                                expected_outcome, expected_index));
        cases++;
        if (case_quarter != quarter) push_quarter(case_quarter);
        push(2'b01, word, 32'd0);
        push(2'b10, 32'd0, stimulus.swapped(word));
      end
      $fclose(file);
      if (cases == 0) report.fail("tests/cases/mapping.txt holds no case");
    end

    push_quarter(3);
    push(2'b11, table_word(9, 9, 1'b0, 18, 12'(rng.next())), table_word(10, 12, 1'b1, 85, 12'(rng.next())));
    push(2'b10, 32'd0, table_word(12, 8, 1'b1, 127, 12'(rng.next())));

    // foreign
    repeat (300) words.push_back(stimulus.bin_word((quarter + 1 + rng.below(3)) % 4, stimulus.uniform_index()));

    // crystal over 191
    repeat (100) begin
      bit [31:0] word = stimulus.bin_word(quarter, stimulus.uniform_index());
      if (rng.below(2) == 0) word[7:0] = 8'(192 + rng.below(64));
      else word[19:12] = 8'(192 + rng.below(64));
      words.push_back(word);
    end

    // crystal 192 on lines that would otherwise lie in the field
    for (int other = 65; other <= 128; other += 7) begin
      words.push_back(event_word(192, 3, other, 3));
      words.push_back(event_word(other, 4, 192, 4));
    end

    // radial out of field
    while (words.size() < 620) begin
      int crystal_a = rng.below(192);
      int crystal_b = rng.below(192);
      int sum = crystal_a + crystal_b;
      int distance = crystal_a > crystal_b ? crystal_a - crystal_b : crystal_b - crystal_a;
      int radial = (sum < 192 ? 96 - distance : distance - 96) + 32;
      if (radial < 0 || radial > 63) words.push_back(event_word(crystal_a, rng.below(16), crystal_b, rng.below(16)));
    end

    // ring difference over 4, and the entries made invalid or over 84
    repeat (100) begin
      int tail = rng.below(16);
      int head;
      do head = rng.below(16); while (head - tail <= 4 && tail - head <= 4);
      words.push_back(stimulus.line_word(12 * quarter + rng.below(12), rng.below(64), tail, head));
    end
    repeat (150) begin
      int choice = rng.below(3);
      int tail = choice == 0 ? 9 : choice == 1 ? 10 : 12;
      int head = choice == 0 ? 9 : choice == 1 ? 12 : 8;
      words.push_back(stimulus.line_word(12 * quarter + rng.below(12), rng.below(64), tail, head));
    end

    // unknown kinds and configuration targets
    repeat (100) words.push_back({2'b11, 30'(rng.next())});
    repeat (50) words.push_back({2'b01, 1'b1, 29'(rng.next())});
    repeat (50) words.push_back({2'b01, 2'b01, 4'(1 + rng.below(15)), 24'(rng.next())});

    // the parallel pair (0, 92) and (95, 189), and sums at the top of the range
    words.push_back(event_word(0, 5, 92, 5));
    words.push_back(event_word(95, 6, 189, 3));
    words.push_back(event_word(191, 4, 191, 4));
    words.push_back(event_word(190, 4, 191, 5));
    words.push_back(event_word(191, 2, 189, 3));
    words.push_back(event_word(160, 2, 158, 3));

    // lines of one angle at several radial bins
    repeat (60) begin
      int angle = 12 * quarter + rng.below(12);
      int pair = stimulus.pair_of_plane[rng.below(PLANES)][0];
      for (int radial = 0; radial < 64; radial += 9) words.push_back(stimulus.line_word(angle, radial, pair >> 4, pair & 15));
    end

    // the view wrap between angle 47 and angle 0
    for (int radial = 0; radial < 64; radial++) begin
      int pair = stimulus.pair_of_plane[rng.below(PLANES)][0];
      words.push_back(stimulus.line_word(47, radial, pair >> 4, pair & 15));
      words.push_back(stimulus.line_word(0, radial, pair >> 4, pair & 15));
    end

    repeat (1000) words.push_back(stimulus.bin_word(quarter, stimulus.uniform_index()));

    // every event once more with its detectors swapped
    begin
      int listed = words.size();
      for (int i = 0; i < listed; i++) if (words[i][31:30] == 2'b00) words.push_back(stimulus.swapped(words[i]));
    end

    while (words.size() > 0) begin
      int pick = rng.below(words.size());
      shuffled.push_back(words[pick]);
      words.delete(pick);
    end
    push_words(shuffled, 30);

    // the wrap again with angle 0 in the chip
    push_quarter(0);
    for (int radial = 0; radial < 64; radial++) begin
      int pair = stimulus.pair_of_plane[rng.below(PLANES)][0];
      bit [31:0] lane0 = stimulus.line_word(47, radial, pair >> 4, pair & 15);
      push(2'b11, lane0, stimulus.line_word(0, radial, pair >> 4, pair & 15));
    end

    // table and quarter writes beside events, in every lane position and keep pattern
    stimulus.standard_table(words);
    push_words(words, 40);

    repeat (8) begin
      bit [7:0] entry;
      do begin
        pair = rng.below(256);
        entry = standard_entry(pair >> 4, pair & 15);
      end while (!entry[7]);
      watched.push_back(pair);
    end

    // one entry rewritten beside its own events, in each lane order
    pair = watched[0];
    begin
      bit [31:0] line = stimulus.line_word(12 * quarter + 4, 20, pair >> 4, pair & 15);
      push(2'b11, line, table_word(pair >> 4, pair & 15, 1'b1, 7));
      push(2'b11, line, line);
      push(2'b11, table_word(pair >> 4, pair & 15, 1'b1, 70), line);
      push(2'b11, line, table_word(pair >> 4, pair & 15, 1'b0, 70));
      push(2'b11, line, line);
      push(2'b11, table_word(pair >> 4, pair & 15, 1'b1, 80), table_word(pair >> 4, pair & 15, 1'b1, 81));
      push(2'b11, line, line);
      push(2'b11, line, quarter_word(1));
      push(2'b11, quarter_word(2), line);
      push(2'b11, quarter_word(3), quarter_word(0));
      push(2'b11, line, line);
      quarter = 0;
    end

    // writes mixed with events in random lanes and keep patterns
    repeat (1500) begin
      bit [31:0] lane[2];
      bit [1:0] keep;
      int pattern = rng.below(100);
      keep = pattern < 5 ? 2'b00 : pattern < 20 ? 2'b01 : pattern < 35 ? 2'b10 : 2'b11;
      for (int position = 0; position < 2; position++) begin
        int choice = rng.below(100);
        pair = watched[rng.below(watched.size())];
        if (choice < 12) begin
          if (rng.chance(10)) lane[position] = table_word(pair >> 4, pair & 15, 1'b0, rng.below(128), 12'(rng.next()));
          else lane[position] = table_word(pair >> 4, pair & 15, 1'b1, rng.below(85), 12'(rng.next()));
        end else if (choice < 16) begin
          int value = rng.below(4);
          lane[position] = quarter_word(value, 22'(rng.next()));
          if (keep[position]) quarter = value;
        end else if (choice < 58) begin
          lane[position] = stimulus.line_word(12 * quarter + rng.below(12), rng.below(64), pair >> 4, pair & 15);
        end else begin
          lane[position] = stimulus.bin_word(quarter, stimulus.uniform_index());
        end
      end
      push(keep, lane[0], lane[1]);
    end
  endtask

  // hot bins, saturated pending counts and a readout held off until the event input stops
  task automatic push_hot_traffic();
    int hot[$];
    int blocked[$];
    int single;
    int word;
    int bank;
    int stalled;
    int longest_stall;
    longint unsigned start_cycle;

    // hot bins in every partition, two counters of one word, neighbouring words
    for (int partition = 0; partition < 4; partition++)
      hot.push_back(counter_index(partition, rng.below(4), rng.below(510), rng.below(8)));
    word = rng.below(509);
    hot.push_back(counter_index(1, 2, word, 3));
    hot.push_back(counter_index(1, 2, word, 6));
    hot.push_back(counter_index(2, 1, word, 0));
    hot.push_back(counter_index(2, 1, word + 1, 0));
    ready_mode = READY_TOGGLE;
    push_traffic(2000, 85, hot);
    drain_slots();

    // one counter on both lanes, so pending counts saturate
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    single = stimulus.uniform_index();
    repeat (1500) push(2'b11, stimulus.bin_word(quarter, single), stimulus.bin_word(quarter, single));

    // distinct words of one bank fill its buffer
    bank = rng.below(4);
    repeat (1000) begin
      bit [31:0] lane0 = stimulus.bin_word(quarter, counter_index(0, bank, rng.below(510), rng.below(8)));
      push(2'b11, lane0, stimulus.bin_word(quarter, counter_index(0, bank, rng.below(510), rng.below(8))));
    end

    // both lanes on one word
    word = rng.below(510);
    repeat (800) begin
      bit [31:0] lane0 = stimulus.bin_word(quarter, counter_index(3, 3, word, rng.below(8)));
      push(2'b11, lane0, stimulus.bin_word(quarter, counter_index(3, 3, word, rng.below(8))));
    end
    drain_slots();

    // successive words of one bank wrap while the board holds off
    bank = rng.below(4);
    word = rng.below(500);
    for (int next = word; next < word + 8; next++) blocked.push_back(counter_index(1, bank, next, rng.below(8)));
    for (int partition = 0; partition < 4; partition++) begin
      blocked.push_back(counter_index(partition, rng.below(4), rng.below(510), rng.below(8)));
      blocked.push_back(counter_index(partition, rng.below(4), rng.below(510), rng.below(8)));
    end
    ready_mode = READY_LOW;
    push_traffic(50000, 100, blocked);
    start_cycle = core_cycles;
    while (slots.size() > 0 && stalled < 2000) begin
      @(posedge clk_core);
      if (presenting && evt_ready !== 1'b1) stalled++;
      else stalled = 0;
      if (stalled > longest_stall) longest_stall = stalled;
    end
    slots.delete();
    core_cycles_wait(500);
    report.note($sformatf("the held readout stopped the event input after %0d cycles with %0d carries due",
                          core_cycles - start_cycle - stalled, carries_due()));
    if (longest_stall < 2000) report.fail("the held readout never stopped the event input");

    ready_mode = READY_RANDOM;
    ready_percent = 97;
  endtask

  // new words keep one bank's buffer full, so a new word hit by both lanes takes the entry that the oldest
  // one frees and saturates there, and over the bursts that entry moves through the buffer
  task automatic push_entry_sweep(int bursts);
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        repeat (7) push_new_words(partition, bank);
        repeat (bursts) begin
          int hot = counter_index(partition, bank, rng.below(510), rng.below(8));
          repeat (5) begin
            bit [31:0] lane0 = stimulus.bin_word(quarter, hot);
            bit [31:0] lane1 = stimulus.bin_word(quarter, counter_index(partition, bank, rng.below(510), rng.below(8)));
            push(2'b11, lane0, stimulus.bin_word(quarter, hot));
            push(2'b11, stimulus.bin_word(quarter, hot), lane1);
          end
          repeat (2 + rng.below(3)) push_new_words(partition, bank);
        end
      end
    end
  endtask

  task automatic push_new_words(int partition, int bank);
    bit [31:0] lane0 = stimulus.bin_word(quarter, counter_index(partition, bank, rng.below(510), rng.below(8)));
    push(2'b11, lane0, stimulus.bin_word(quarter, counter_index(partition, bank, rng.below(510), rng.below(8))));
  endtask

  // events that bring each listed counter to the given residual, spread over banks so no buffer fills
  task automatic push_residuals(int indices[$], int target);
    shg_frame frame;
    int need[$];
    bit [31:0] words[$];
    int most = 0;

    drain_slots();
    frame = model.list.current();
    foreach (indices[i]) begin
      need.push_back((target - int'(frame.count[indices[i]] % 256) + 256) % 256);
      if (need[i] > most) most = need[i];
    end
    for (int round = 0; round < most; round++)
      foreach (indices[i]) if (need[i] > round) words.push_back(stimulus.bin_word(quarter, indices[i]));
    while (words.size() > 1) begin
      bit [31:0] lane0 = words.pop_front();
      push(2'b11, lane0, words.pop_front());
    end
    if (words.size() > 0) push(2'b01, words.pop_front(), 32'd0);
  endtask

  // one word of every bank ends the frame with 255 in four counters, those of the first residual record in
  // half the banks and of the second in the others, so every bit of each bank's record path is seen set
  task automatic push_full_residuals();
    int indices[$];
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int word = rng.below(510);
        int first = 4 * ((partition + bank) % 2);
        for (int counter = first; counter < first + 4; counter++)
          indices.push_back(counter_index(partition, bank, word, counter));
      end
    end
    push_residuals(indices, 255);
  endtask

  // three banks of a partition carry at one read and two of them again at the next, so one bank pushes a
  // carry just as its last one leaves and another holds one in its second register for a cycle
  // each round moves the record port's round robin on by three banks, so four rounds give both places to
  // every bank
  task automatic push_carry_storm();
    int lone[4];
    int wraps[4][4][5];
    int used[4][4];
    int indices[$];
    for (int partition = 0; partition < 4; partition++) begin
      lone[partition] = counter_index(partition, 0, rng.below(510), rng.below(8));
      indices.push_back(lone[partition]);
      for (int bank = 0; bank < 4; bank++) begin
        int word = 5 * rng.below(101);
        used[partition][bank] = 0;
        for (int wrap = 0; wrap < 5; wrap++) begin
          wraps[partition][bank][wrap] = counter_index(partition, bank, word + wrap, rng.below(8));
          indices.push_back(wraps[partition][bank][wrap]);
        end
      end
    end
    push_residuals(indices, 255);
    drain_slots();
    core_cycles_wait(50);

    // a lone carry, so the round robin starts after bank 0
    for (int partition = 0; partition < 4; partition++) push(2'b01, stimulus.bin_word(quarter, lone[partition]), 32'd0);
    drain_slots();
    core_cycles_wait(50);

    for (int round = 0; round < 4; round++) begin
      int first = (3 * round + 1) % 4;
      int second = (3 * round + 2) % 4;
      int third = (3 * round + 3) % 4;

      // the banks read at every second edge from the core reset, and the first two rows must reach one read
      @(posedge clk_core);
      #1;
      if ((core_cycles - release_cycle) % 2 != STORM_PHASE) @(posedge clk_core);

      for (int partition = 0; partition < 4; partition++) begin
        int banks[5] = '{first, second, third, third, second};
        bit [31:0] words[5];
        foreach (banks[i]) begin
          words[i] = stimulus.bin_word(quarter, wraps[partition][banks[i]][used[partition][banks[i]]]);
          used[partition][banks[i]]++;
        end
        push(2'b11, words[0], words[1]);
        push(2'b11, words[2], words[3]);
        push(2'b01, words[4], 32'd0);
        push(2'b00, 32'd0, 32'd0);
      end
      drain_slots();
      core_cycles_wait(50);
    end
  endtask

  task automatic wait_checked(int frames);
    while (readout.frames_checked < frames) @(posedge clk_rdo);
  endtask

  task automatic run_resets();
    int hot[$];
    longint unsigned base;
    int checked;
    int empty_index;

    // a slow drift walks clk_rdo through every phase of clk_core
    rdo_period = 9.994;

    // both resets together in mid-traffic, with carries on their way
    ready_percent = 80;
    push_quarter(1 + rng.below(3));
    push_table();
    hot_counters(hot, 6);
    push_traffic(1500, 60, hot);
    wait_taken(800);
    fork
      pulse_both_resets();
    join_none
    @(negedge rst_core_n);
    after_core_reset();
    @(posedge rst_rdo_n);

    // core reset alone in mid-traffic
    push_quarter(1 + rng.below(3));
    push_table();
    push_traffic(1500, 60, hot);
    base = beats_taken;
    wait_taken(base + 600);
    fork
      pulse_core_reset(16);
    join_none
    @(negedge rst_core_n);
    after_core_reset();
    @(posedge rst_core_n);

    // core reset alone during a dump
    push_table();
    push_traffic(800, 60, hot);
    push(2'b01, next_marker(), 32'd0);
    drain_slots();
    ready_mode = READY_HIGH;
    wait_dump(200 + rng.below(1000));
    fork
      pulse_core_reset(16);
    join_none
    @(negedge rst_core_n);
    after_core_reset();
    @(posedge rst_core_n);

    // readout resets alone in mid-traffic, after events that still see quarter 0
    ready_mode = READY_RANDOM;
    push_table();
    push_traffic(500, 60, hot);
    push_quarter(1 + rng.below(3));
    push_traffic(2000, 70, hot);
    base = beats_taken;
    wait_taken(base + 1000);
    ready_mode = READY_HIGH;
    pulse_rdo_reset(16);
    core_cycles_wait(20);
    ready_mode = READY_RANDOM;
    wait_taken(base + 2000);
    pulse_rdo_reset(400);
    drain_slots();
    ready_percent = 75;

    // a marker in lane 1, then one in lane 0 at once, so the frame between them is empty
    checked = readout.frames_checked;
    empty_index = counter_index(0, 0, rng.below(510), rng.below(8));
    push(2'b11, hot_or_uniform(hot, 60), next_marker());
    push(2'b11, next_marker(), stimulus.bin_word(quarter, empty_index));
    push_traffic(200, 60, hot);

    // the board slows below the queue's read rate near the end of the dump, so the trailer waits for room
    wait_dump(RESIDUAL_BEATS - 200);
    ready_percent = 10;

    // a readout reset inside the empty frame's dump, past the word of the held event
    wait_checked(checked + 1);
    ready_mode = READY_HIGH;
    wait_dump(600 + rng.below(600));
    pulse_rdo_reset(16);
    drain_slots();

    // the frame after the cut carries the hot traffic
    push_hot_traffic();
    end_frame();
  endtask

  task automatic run_reset_sweep();
    int index;
    int pair;
    int plane;
    bit [31:0] line;
    real taken_ns;
    real latency;
    real earliest;
    int records;

    index = stimulus.uniform_index();
    plane = (((index >> 3) & 511) >> 1) / 3;
    pair = stimulus.pair_of_plane[plane][0];
    line = stimulus.bin_word(0, index, pair);
    ready_mode = READY_HIGH;

    // latency from the wrapping event to its carry at the pins
    push(2'b01, table_word(pair >> 4, pair & 15, 1'b1, plane), 32'd0);
    repeat (127) push(2'b11, line, line);
    push(2'b01, line, 32'd0);
    drain_slots();
    core_cycles_wait(100);
    records = readout.carry_records;
    push(2'b10, 32'd0, line);
    drain_slots();
    taken_ns = $realtime;
    while (readout.carry_records == records && $realtime - taken_ns < 20_000.0) @(posedge clk_rdo);
    latency = $realtime - taken_ns;
    if (readout.carry_records == records) report.fail("the wrapping event gave no carry");
    report.note($sformatf("carry left %0.1f ns after its event", latency));
    earliest = latency > 90.0 ? latency - 90.0 : 0.0;

    // readout resets
    for (real offset = earliest; offset < latency + 10.0; offset += 5.3) begin
      repeat (127) push(2'b11, line, line);
      push(2'b01, line, 32'd0);
      drain_slots();
      core_cycles_wait(60);
      push(2'b10, 32'd0, line);
      drain_slots();
      #(offset);
      pulse_rdo_reset(16, 1'b1);
      core_cycles_wait(40);
    end

    // core resets
    for (real offset = earliest; offset < latency + 10.0; offset += 7.9) begin
      drain_slots();
      core_cycles_wait(40);
      push(2'b01, table_word(pair >> 4, pair & 15, 1'b1, plane), 32'd0);
      repeat (127) push(2'b11, line, line);
      push(2'b01, line, 32'd0);
      drain_slots();
      core_cycles_wait(60);
      push(2'b10, 32'd0, line);
      drain_slots();
      #(offset);
      pulse_core_reset(16, 1'b1);
      slots.delete();
      @(posedge clk_core);
    end

    // both together
    for (real offset = earliest + 30.0; offset < latency + 10.0; offset += 17.7) begin
      drain_slots();
      core_cycles_wait(40);
      push(2'b01, table_word(pair >> 4, pair & 15, 1'b1, plane), 32'd0);
      repeat (127) push(2'b11, line, line);
      push(2'b01, line, 32'd0);
      drain_slots();
      core_cycles_wait(60);
      push(2'b10, 32'd0, line);
      drain_slots();
      #(offset);
      rst_core_n = 1'b0;
      rst_rdo_n = 1'b0;
      #(16 * rdo_period);
      rst_core_n = 1'b1;
      rst_rdo_n = 1'b1;
      slots.delete();
      @(posedge clk_core);
    end

    drain_slots();
    core_cycles_wait(200);
  endtask

  // in three banks of every partition the frame's last carry is pushed at the edge where the bank's only held
  // carry leaves, so it must take the head register
  // a partner bank wraps at the same read and is granted first, which holds the bank's first carry until that
  // edge; the bank never carries again in the frame, so a record left behind goes missing from its frame
  task automatic run_carry_handover();
    int lone[4];
    int partner[4][3];
    int first[4][3];
    int second[4][3];
    int indices[$];

    push_table();

    // the lone carry leaves the round robin after bank p+2 and each round after its own bank, so the rounds
    // are partner p+3 and bank p, partner p+1 and bank p+2, then partner p+3 and bank p+1
    for (int partition = 0; partition < 4; partition++) begin
      int words[4];
      int banks[3] = '{partition, (partition + 2) % 4, (partition + 1) % 4};
      int partners[3] = '{(partition + 3) % 4, (partition + 1) % 4, (partition + 3) % 4};
      foreach (words[bank]) words[bank] = 5 * rng.below(101);
      lone[partition] = handover_counter(partition, (partition + 2) % 4, words);
      indices.push_back(lone[partition]);
      for (int round = 0; round < 3; round++) begin
        partner[partition][round] = handover_counter(partition, partners[round], words);
        first[partition][round] = handover_counter(partition, banks[round], words);
        second[partition][round] = handover_counter(partition, banks[round], words);
        indices.push_back(partner[partition][round]);
        indices.push_back(first[partition][round]);
        indices.push_back(second[partition][round]);
      end
    end
    push_residuals(indices, 255);
    drain_slots();
    core_cycles_wait(50);

    for (int partition = 0; partition < 4; partition++) push(2'b01, stimulus.bin_word(quarter, lone[partition]), 32'd0);
    drain_slots();
    core_cycles_wait(50);

    // the partner's word and the bank's first word reach one read, its second word the next one
    for (int round = 0; round < 3; round++) begin
      for (int partition = 0; partition < 4; partition++) begin
        bit [31:0] lane0 = stimulus.bin_word(quarter, partner[partition][round]);
        push(2'b11, lane0, stimulus.bin_word(quarter, first[partition][round]));
        push(2'b01, stimulus.bin_word(quarter, second[partition][round]), 32'd0);
      end
      drain_slots();
      core_cycles_wait(50);
    end

    report.note($sformatf("%0d carries due before the marker", carries_due()));
    end_frame();
    if (readout.frames_checked != 1) report.fail("the handover frame was not checked");
  endtask

  // a counter on the next unused word of the bank
  function automatic int handover_counter(int partition, int bank, ref int words[4]);
    int word = words[bank];
    words[bank]++;
    return counter_index(partition, bank, word, rng.below(8));
  endfunction

  // run control

  task automatic finish_run();
    readout.final_check();
    $display("SUMMARY %s seed %0d: %0d beats and %0d events taken; %0d beats read with %0d carries and %0d nulls",
             test_name, seed, beats_taken, events_taken, readout.beats, readout.carry_records, readout.null_records);
    $display("SUMMARY %0d frames checked, %0d cut by a readout reset", readout.frames_checked, readout.frames_cut);
    $display("SUMMARY initialisation took at most %0d clk_core cycles after rst_core_n rose", init_longest);
    if (early_beats > 0)
      $display("SUMMARY %0d beats were taken while a configuration word or marker held the stream", early_beats);
    if (dumps_timed > 0)
      $display("SUMMARY %0d dumps timed with rdo_ready high, the longest %0d clk_rdo cycles", dumps_timed, slowest_dump);
    $display("FIGURE cycles %0d", core_cycles);
    if (report.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed", report.errors);
      $error("%0d checks failed", report.errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    report = new();
    rng = new(seed);
    timing_rng = new(seed + 1000);
    stimulus = new(rng);
    model = new();
    readout = new(report, model.list);
    frame_number = rng.below(65536);
    rdo_phase = rng.below(10000) / 1000.0;
    $display("RUN %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);

    // both resets from the start, held for a random time under random inputs in the resets run
    #0.1;
    rst_core_n = 1'b0;
    rst_rdo_n = 1'b0;
    if (test_name == "resets") begin
      noise = 1'b1;
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      #(rdo_period * (16 + rng.below(30)));
      if (rng.below(2) == 1) rst_rdo_n = 1'b1;
      else rst_core_n = 1'b1;
      #(rng.below(100) * core_period / 10.0);
      noise = 1'b0;
      evt_valid = 1'b0;
      rst_core_n = 1'b1;
      rst_rdo_n = 1'b1;
    end else begin
      #(20 * rdo_period);
      rst_rdo_n = 1'b1;
      #(rng.below(1000) / 100.0);
      rst_core_n = 1'b1;
    end

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "carry_handover": run_carry_handover();
      default: report.fail($sformatf("no run is named %s", test_name));
    endcase
    finish_run();
  end

endmodule
