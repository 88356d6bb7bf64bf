`timescale 1ns/1ps

package shg_tb_pkg;

  // geometry
  localparam int COUNTERS = 65536;
  localparam int RESIDUAL_BEATS = 8192;
  localparam int TRAILER_RECORDS = 8;
  localparam int TABLE_ENTRIES = 256;
  localparam int PLANES = 85;
  localparam int LAST_WORD = 509;

  // trailer count indices
  localparam int COUNT_BINNED = 0;
  localparam int COUNT_REJECTED = 1;
  localparam int COUNT_FOREIGN = 2;
  localparam int COUNT_UNKNOWN = 3;

  // record tags
  localparam bit [2:0] TAG_NULL = 3'b000;
  localparam bit [2:0] TAG_CARRY = 3'b001;
  localparam bit [2:0] TAG_HEADER = 3'b010;
  localparam bit [2:0] TAG_TRAILER = 3'b011;

  // bound on records between the carry queue's write port and the board, far above the 256 that the
  // queue holds, so a readout reset with more of a dump still to come cannot cost the next frame a record
  localparam int RECORDS_IN_FLIGHT = 1024;

  function automatic bit [7:0] standard_entry(int tail, int head);
    int difference = head - tail;
    int sum = tail + head;
    if (difference >= -1 && difference <= 1) return {1'b1, 7'(sum)};
    if (difference >= 2 && difference <= 4) return {1'b1, 7'(31 + sum - 2)};
    if (difference >= -4 && difference <= -2) return {1'b1, 7'(58 + sum - 2)};
    return 8'h00;
  endfunction

  function automatic bit [31:0] event_word(int crystal_a, int ring_a, int crystal_b, int ring_b,
                                           bit [5:0] reserved = 6'd0);
    return {2'b00, reserved, 4'(ring_b), 8'(crystal_b), 4'(ring_a), 8'(crystal_a)};
  endfunction

  function automatic bit [31:0] table_word(int tail, int head, bit valid, int plane,
                                           bit [11:0] ignored = 12'd0);
    return {2'b01, 2'b00, ignored[11:8], 4'(tail), 4'(head), ignored[7:0], valid, 7'(plane)};
  endfunction

  function automatic bit [31:0] quarter_word(int quarter, bit [21:0] ignored = 22'd0);
    return {2'b01, 2'b01, 4'd0, ignored, 2'(quarter)};
  endfunction

  function automatic bit [31:0] marker_word(int number, bit [13:0] ignored = 14'd0);
    return {2'b10, ignored, 16'(number)};
  endfunction

  function automatic int counter_index(int partition, int bank, int word, int counter);
    return (partition << 14) | (bank << 12) | (word << 3) | counter;
  endfunction

  function automatic string index_text(int index);
    return $sformatf("p%0d b%0d w%0d c%0d", index >> 14, (index >> 12) & 3, (index >> 3) & 511,
                     index & 7);
  endfunction

  class shg_report;
    int errors;
    bit quiet;
    int shown_limit = 20;

    function void fail(string message);
      errors++;
      if (!quiet && errors <= shown_limit) $display("[%0.3f ns] ERROR %s", $realtime, message);
    endfunction

    function void note(string message);
      if (!quiet) $display("[%0.3f ns] %s", $realtime, message);
    endfunction
  endclass

  // xorshift, so both simulators draw the same stimulus from one seed
  class shg_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, seed} * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class shg_frame;
    int unsigned count[];
    longint unsigned total[4];
    int number;
    int quarter;
    bit closed;
    bit lossy;
    bit may_be_cut;

    function new();
      count = new[COUNTERS];
      number = -1;
    endfunction
  endclass

  // frames since the last core reset, oldest first, the last one still open
  class shg_frame_list;
    shg_frame frames[$];

    function new();
      shg_frame first = new();
      frames.push_back(first);
    endfunction

    function shg_frame current();
      return frames[frames.size() - 1];
    endfunction

    function int closed_frames();
      int closed = 0;
      foreach (frames[i]) if (frames[i].closed) closed++;
      return closed;
    endfunction
  endclass

  class shg_model;
    bit entry_valid[TABLE_ENTRIES];
    bit [6:0] entry_plane[TABLE_ENTRIES];
    int quarter;
    shg_frame_list list;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (entry_valid[i]) begin
        entry_valid[i] = 1'b0;
        entry_plane[i] = 7'd0;
      end
      quarter = 0;
      list = new();
    endfunction

    function void load_standard_table();
      for (int tail = 0; tail < 16; tail++) begin
        for (int head = 0; head < 16; head++) begin
          bit [7:0] entry = standard_entry(tail, head);
          entry_valid[tail * 16 + head] = entry[7];
          entry_plane[tail * 16 + head] = entry[6:0];
        end
      end
    endfunction

    // returns a trailer count index, and the counter when binned
    function int map(bit [31:0] word, output int index);
      int crystal_a = word[7:0];
      int ring_a = word[11:8];
      int crystal_b = word[19:12];
      int ring_b = word[23:20];
      int sum;
      int view;
      int angle;
      int distance;
      int radial;
      bit swap;
      int address;
      int plane;
      int local_angle;
      index = -1;

      if (crystal_a > 191 || crystal_b > 191) return COUNT_REJECTED;

      sum = crystal_a + crystal_b;
      view = sum < 192 ? sum : sum - 192;
      angle = view / 4;
      distance = crystal_a > crystal_b ? crystal_a - crystal_b : crystal_b - crystal_a;
      radial = (sum < 192 ? 96 - distance : distance - 96) + 32;
      if (radial < 0 || radial > 63) return COUNT_REJECTED;

      swap = sum < 192 ? crystal_a > crystal_b : crystal_a < crystal_b;
      address = swap ? ring_b * 16 + ring_a : ring_a * 16 + ring_b;
      if (!entry_valid[address] || entry_plane[address] > 84) return COUNT_REJECTED;
      plane = entry_plane[address];

      if (angle < 12 * quarter || angle > 12 * quarter + 11) return COUNT_FOREIGN;

      local_angle = angle - 12 * quarter;
      index = counter_index(local_angle / 3, radial & 3, (plane * 3 + local_angle % 3) * 2 + (radial >> 5),
                            (radial >> 2) & 7);
      return COUNT_BINNED;
    endfunction

    function void configure(bit [31:0] word);
      shg_frame frame = list.current();
      case (word[29:28])
        2'b00: begin
          entry_valid[word[23:16]] = word[7];
          entry_plane[word[23:16]] = word[6:0];
        end
        2'b01: begin
          if (word[27:24] == 4'd0) quarter = word[1:0];
          else frame.total[COUNT_UNKNOWN] += 1;
        end
        default: frame.total[COUNT_UNKNOWN] += 1;
      endcase
    endfunction

    function void lane_word(bit [31:0] word);
      shg_frame frame = list.current();
      int outcome;
      int index;
      case (word[31:30])
        2'b00: begin
          outcome = map(word, index);
          frame.total[outcome] += 1;
          if (outcome == COUNT_BINNED) frame.count[index] += 1;
        end
        2'b01: configure(word);
        2'b10: begin
          shg_frame next = new();
          frame.number = word[15:0];
          frame.quarter = quarter;
          frame.closed = 1'b1;
          list.frames.push_back(next);
        end
        default: frame.total[COUNT_UNKNOWN] += 1;
      endcase
    endfunction

    function void beat(bit [1:0] keep, bit [63:0] data);
      if (keep[0]) lane_word(data[31:0]);
      if (keep[1]) lane_word(data[63:32]);
    endfunction
  endclass

  class shg_checker;
    localparam int IDLE = 0;
    localparam int DUMP = 1;
    localparam int TRAILER = 2;

    shg_report report;
    shg_frame_list list;
    shg_frame frame;
    int state;
    int position;
    int unsigned carries[];

    // after a readout reset the next header tells which frame the carries belong to
    bit ambiguous;
    bit unsure;
    bit frame_unsure;
    shg_frame saved_frame;
    int unsigned saved[];

    int beats;
    int carry_records;
    int null_records;
    int frames_checked;
    int frames_cut;

    function new(shg_report report, shg_frame_list list);
      this.report = report;
      restart(list);
    endfunction

    function void restart(shg_frame_list list);
      this.list = list;
      state = IDLE;
      position = 0;
      frame = null;
      carries = new[COUNTERS];
      ambiguous = 1'b0;
      unsure = 1'b0;
      frame_unsure = 1'b0;
      saved_frame = null;
    endfunction

    function void beat(bit [63:0] data);
      beats++;
      if (state == DUMP) residual_beat(data);
      else tagged_beat(data[31:0], data[63:32]);
    endfunction

    function void tagged_beat(bit [31:0] low, bit [31:0] high);
      if (low == 0 && high == 0) begin
        report.fail("beat of two null records");
        return;
      end

      if (low == 0) null_records++;
      else tagged_record(low);

      if (state == DUMP) begin
        if (high != 0) report.fail($sformatf("record %08h shares the header's beat", high));
        else null_records++;
        return;
      end

      if (high == 0) null_records++;
      else tagged_record(high);
    endfunction

    function void tagged_record(bit [31:0] record);
      bit [2:0] tag = record[31:29];
      if (tag[2]) report.fail($sformatf("record %08h has tag %0d, which is never sent", record, tag));
      else if (tag == TAG_NULL) report.fail($sformatf("untagged record %08h outside a dump", record));
      else if (state == IDLE) begin
        if (tag == TAG_CARRY) carry(record);
        else if (tag == TAG_HEADER) header(record);
        else report.fail($sformatf("trailer record %08h outside a frame's end", record));
      end else begin
        if (tag == TAG_TRAILER) trailer(record);
        else report.fail($sformatf("record %08h where trailer record %0d was due", record, position));
      end
    endfunction

    function void carry(bit [31:0] record);
      int word = record[24:16];
      carry_records++;
      if (record[15:8] != 0) report.fail($sformatf("carry %08h has bits 15:8 set", record));
      if (record[7:0] == 0) report.fail($sformatf("carry %08h has an empty mask", record));
      if (word > LAST_WORD) report.fail($sformatf("carry %08h names word %0d, which is never counted", record, word));
      for (int counter = 0; counter < 8; counter++) begin
        if (record[counter]) begin
          int index = counter_index(record[28:27], record[26:25], word, counter);
          carries[index]++;
          if (!ambiguous) begin
            shg_frame open = list.frames[0];
            if (64'(carries[index]) * 256 > 64'(open.count[index]))
              report.fail($sformatf("carry %0d of %s ahead of its %0d events", carries[index],
                                    index_text(index), open.count[index]));
          end
        end
      end
    endfunction

    function void header(bit [31:0] record);
      int number = record[15:0];
      if (record[28:18] != 0) report.fail($sformatf("header %08h has bits 28:18 set", record));

      // frames cut by a readout reset
      while (list.frames.size() > 1 && list.frames[0].may_be_cut && list.frames[0].number != number) begin
        if (saved_frame == list.frames[0]) saved_frame = null;
        report.note($sformatf("frame %0d was cut by the readout reset", list.frames[0].number));
        void'(list.frames.pop_front());
        frames_cut++;
      end

      frame = list.frames[0];
      if (!frame.closed) report.fail($sformatf("header of frame %0d before its marker was taken", number));
      else if (frame.number != number)
        report.fail($sformatf("header of frame %0d where frame %0d was due", number, frame.number));
      if (record[17:16] != frame.quarter)
        report.fail($sformatf("header of frame %0d gives quarter %0d, expected %0d", number, record[17:16],
                              frame.quarter));

      if (ambiguous && saved_frame == frame) begin
        foreach (carries[i]) carries[i] += saved[i];
      end
      frame_unsure = unsure;
      ambiguous = 1'b0;
      unsure = 1'b0;
      saved_frame = null;
      state = DUMP;
      position = 0;
    endfunction

    function void residual_beat(bit [63:0] data);
      for (int counter = 0; counter < 8; counter++) begin
        int index = position * 8 + counter;
        longint unsigned value = data[8 * counter +: 8];
        longint unsigned expected = frame.count[index];
        longint unsigned carried = 64'(carries[index]) * 256;
        bit good;
        if (frame_unsure) good = value == expected % 256;
        else if (frame.lossy) good = value == expected % 256 && value + carried <= expected;
        else good = value + carried == expected;
        if (!good) begin
          report.fail($sformatf("frame %0d %s: residual %0d and %0d carries, expected %0d events",
                                frame.number, index_text(index), value, carries[index], expected));
        end
      end
      position++;
      if (position == RESIDUAL_BEATS) begin
        state = TRAILER;
        position = 0;
      end
    endfunction

    function void trailer(bit [31:0] record);
      int index = position / 2;
      int half = position % 2;
      longint unsigned expected = (frame.total[index] >> (24 * half)) & 64'hff_ffff;
      if (record[28:27] != index || record[26] != half)
        report.fail($sformatf("trailer record %08h where count %0d half %0d was due", record, index, half));
      else if (record[25:24] != 0) report.fail($sformatf("trailer record %08h has bits 25:24 set", record));
      else if (record[23:0] != expected)
        report.fail($sformatf("frame %0d trailer count %0d half %0d is %0d, expected %0d", frame.number, index,
                              half, record[23:0], expected));
      position++;
      if (position == TRAILER_RECORDS) begin
        frames_checked++;
        if (list.frames.size() > 0 && list.frames[0] == frame) void'(list.frames.pop_front());
        frame = null;
        state = IDLE;
        position = 0;
        carries = new[COUNTERS];
      end
    endfunction

    function void rdo_reset();
      bit next_exposed = 1'b1;
      if (state != IDLE) begin
        int remaining = state == DUMP ? (RESIDUAL_BEATS - position) * 2 + TRAILER_RECORDS
                                      : TRAILER_RECORDS - position;
        report.note($sformatf("readout reset cuts frame %0d with %0d records to come", frame.number, remaining));
        if (list.frames.size() > 1 && list.frames[0] == frame) void'(list.frames.pop_front());
        frames_cut++;
        frame = null;
        state = IDLE;
        position = 0;
        carries = new[COUNTERS];
        next_exposed = remaining <= RECORDS_IN_FLIGHT;
      end

      if (next_exposed) begin
        shg_frame next = list.frames[0];
        next.lossy = 1'b1;
        if (next.closed) begin
          next.may_be_cut = 1'b1;
          if (ambiguous) unsure = 1'b1;
          else begin
            ambiguous = 1'b1;
            saved_frame = next;
            saved = carries;
            carries = new[COUNTERS];
          end
        end
      end
    endfunction

    // whether the board has seen enough of a frame's dump for its trailer to be in the queue
    function bit past_dump(shg_frame target);
      if (target.may_be_cut) return 1'b1;
      if (state != IDLE && frame == target)
        return state == TRAILER || position >= RESIDUAL_BEATS - RECORDS_IN_FLIGHT / 2;
      foreach (list.frames[i]) if (list.frames[i] == target) return 1'b0;
      return 1'b1;
    endfunction

    function bit busy();
      return state != IDLE || list.closed_frames() > 0;
    endfunction

    function void final_check();
      if (state != IDLE) report.fail($sformatf("stream ended inside frame %0d", frame.number));
      foreach (list.frames[i]) begin
        if (list.frames[i].closed && !list.frames[i].may_be_cut)
          report.fail($sformatf("frame %0d was never read out", list.frames[i].number));
      end
    endfunction
  endclass

  // stimulus aimed at bins and lines of response
  class shg_stimulus;
    shg_random rng;
    int pair_of_plane[PLANES][4];
    int pairs_of_plane[PLANES];
    bit fill_ignored;

    function new(shg_random rng);
      this.rng = rng;
      foreach (pairs_of_plane[plane]) pairs_of_plane[plane] = 0;
      for (int tail = 0; tail < 16; tail++) begin
        for (int head = 0; head < 16; head++) begin
          bit [7:0] entry = standard_entry(tail, head);
          if (entry[7]) begin
            pair_of_plane[entry[6:0]][pairs_of_plane[entry[6:0]]] = tail * 16 + head;
            pairs_of_plane[entry[6:0]]++;
          end
        end
      end
    endfunction

    function bit [5:0] reserved();
      return fill_ignored ? 6'(rng.next()) : 6'd0;
    endfunction

    // crystals on a line of the given view range and radial bin, rings giving tail and head
    function bit [31:0] line_word(int angle, int radial, int tail, int head);
      int sums[8];
      int distances[8];
      int options = 0;
      int choice;
      int larger;
      int smaller;
      int crystal_a;
      int crystal_b;
      bit swap;

      for (int step = 0; step < 4; step++) begin
        int view = angle * 4 + step;
        int sum = view;
        int distance = 128 - radial;
        if ((sum + distance) % 2 == 0 && sum >= distance && (sum + distance) / 2 <= 191) begin
          sums[options] = sum;
          distances[options] = distance;
          options++;
        end
        sum = view + 192;
        distance = radial + 64;
        if ((sum + distance) % 2 == 0 && sum >= distance && (sum + distance) / 2 <= 191) begin
          sums[options] = sum;
          distances[options] = distance;
          options++;
        end
      end
      if (options == 0) return 32'hffff_ffff;

      choice = rng.below(options);
      larger = (sums[choice] + distances[choice]) / 2;
      smaller = (sums[choice] - distances[choice]) / 2;
      if (rng.below(2) == 1) begin
        crystal_a = larger;
        crystal_b = smaller;
      end else begin
        crystal_a = smaller;
        crystal_b = larger;
      end
      swap = sums[choice] < 192 ? crystal_a > crystal_b : crystal_a < crystal_b;
      if (swap) return event_word(crystal_a, head, crystal_b, tail, reserved());
      return event_word(crystal_a, tail, crystal_b, head, reserved());
    endfunction

    // pair is tail * 16 + head, or -1 for any pair of the bin's plane
    function bit [31:0] bin_word(int quarter, int index, int pair = -1);
      int word = (index >> 3) & 511;
      int plane = (word >> 1) / 3;
      int local_angle = (index >> 14) * 3 + (word >> 1) % 3;
      int radial = ((word & 1) << 5) | ((index & 7) << 2) | ((index >> 12) & 3);
      if (pair < 0) pair = pair_of_plane[plane][rng.below(pairs_of_plane[plane])];
      return line_word(12 * quarter + local_angle, radial, pair >> 4, pair & 15);
    endfunction

    function int uniform_index();
      int index;
      do index = int'(rng.next() & 32'hffff); while (((index >> 3) & 511) > LAST_WORD);
      return index;
    endfunction

    function bit [31:0] swapped(bit [31:0] word);
      return {word[31:24], word[11:0], word[23:12]};
    endfunction

    function void standard_table(ref bit [31:0] words[$]);
      for (int tail = 0; tail < 16; tail++) begin
        for (int head = 0; head < 16; head++) begin
          bit [7:0] entry = standard_entry(tail, head);
          if (entry[7]) words.push_back(table_word(tail, head, 1'b1, entry[6:0],
                                                   fill_ignored ? 12'(rng.next()) : 12'd0));
        end
      end
    endfunction
  endclass

endpackage
