`timescale 1ns/1ps

module shg_checker_tb;
  import shg_tb_pkg::*;

  localparam int FRAMES = 3;

  typedef enum int {
    CLEAN,
    DROP_CARRY,
    REPEAT_CARRY,
    LATE_CARRY,
    HEADER_NUMBER,
    HEADER_QUARTER,
    TRAILER_COUNT,
    TRAILER_ORDER,
    CARRY_SPARE_BITS,
    UNUSED_TAG,
    RESIDUAL_BIT,
    DROP_BEAT,
    REPEAT_BEAT,
    NULL_PAIR,
    RESIDUAL_BESIDE_CARRY,
    SWAPPED_HALVES,
    NULL_IN_DUMP,
    CUT_WITH_RESET,
    CUT_WITHOUT_RESET,
    STIMULUS_AIM,
    VARIANTS
  } variant_t;

  shg_random rng;
  shg_stimulus stimulus;
  bit [31:0] lane_words[$];
  int failures;

  // records of a frame's carries and header, the residual beats, then the trailer
  class frame_stream;
    bit [31:0] leading[$];
    bit [63:0] residual[$];
    bit [31:0] trailer[$];
  endclass

  function automatic void traffic();
    int hot[$];
    repeat (4) hot.push_back(stimulus.uniform_index());
    stimulus.standard_table(lane_words);
    for (int frame = 0; frame < FRAMES; frame++) begin
      lane_words.push_back(quarter_word(frame));
      repeat (6000 + frame * 1000) begin
        int index = rng.chance(50) ? hot[rng.below(hot.size())] : stimulus.uniform_index();
        lane_words.push_back(stimulus.bin_word(frame, index));
      end
      repeat (200) lane_words.push_back(stimulus.bin_word((frame + 1) % 4, stimulus.uniform_index()));
      repeat (30) lane_words.push_back({2'b11, 30'(rng.next())});
      lane_words.push_back(event_word(200, 0, 3, 0));
      lane_words.push_back(marker_word(100 + frame));
    end
  endfunction

  function automatic shg_model replay();
    shg_model model = new();
    foreach (lane_words[i]) model.lane_word(lane_words[i]);
    return model;
  endfunction

  function automatic frame_stream encode(shg_frame frame);
    frame_stream stream = new();
    bit [31:0] carries[$];
    for (int word_base = 0; word_base < COUNTERS; word_base += 8) begin
      int owed[8];
      bit any;
      foreach (owed[counter]) begin
        owed[counter] = frame.count[word_base + counter] / 256;
        if (owed[counter] > 0) any = 1'b1;
      end
      while (any) begin
        bit [7:0] mask = 8'd0;
        foreach (owed[counter]) if (owed[counter] > 0 && (mask == 0 || rng.chance(50))) begin
          mask[counter] = 1'b1;
          owed[counter]--;
        end
        carries.push_back({TAG_CARRY, 2'(word_base >> 14), 2'(word_base >> 12), 9'(word_base >> 3), 8'd0, mask});
        any = 1'b0;
        foreach (owed[counter]) if (owed[counter] > 0) any = 1'b1;
      end
    end
    while (carries.size() > 0) begin
      int pick = rng.below(carries.size());
      stream.leading.push_back(carries[pick]);
      carries.delete(pick);
    end
    stream.leading.push_back({TAG_HEADER, 11'd0, 2'(frame.quarter), 16'(frame.number)});

    for (int beat = 0; beat < RESIDUAL_BEATS; beat++) begin
      bit [63:0] data;
      for (int counter = 0; counter < 8; counter++) data[8 * counter +: 8] = 8'(frame.count[beat * 8 + counter]);
      stream.residual.push_back(data);
    end

    for (int record = 0; record < TRAILER_RECORDS; record++)
      stream.trailer.push_back({TAG_TRAILER, 2'(record / 2), 1'(record % 2), 2'd0,
                                24'(frame.total[record / 2] >> (24 * (record % 2)))});
    return stream;
  endfunction

  // tagged records two a beat or beside a null, with a header always last in its beat
  function automatic void pack(bit [31:0] records[$], ref bit [63:0] beats[$]);
    while (records.size() > 0) begin
      bit [31:0] first = records.pop_front();
      bit header = first[31:29] == TAG_HEADER;
      if (!header && records.size() > 0 && rng.chance(60)) beats.push_back({records.pop_front(), first});
      else if (header || rng.chance(50)) beats.push_back({32'd0, first});
      else beats.push_back({first, 32'd0});
    end
  endfunction

  function automatic int run_variant(variant_t variant);
    shg_report report = new();
    shg_model model = replay();
    shg_checker readout;
    frame_stream streams[FRAMES];
    bit [63:0] beats[$];
    bit [31:0] record;
    bit [63:0] data;
    bit cut = variant == CUT_WITH_RESET || variant == CUT_WITHOUT_RESET;
    int middle = -1;
    report.quiet = 1'b1;
    readout = new(report, model.list);

    for (int frame = 0; frame < FRAMES; frame++) streams[frame] = encode(model.list.frames[frame]);

    // damage by record
    case (variant)
      DROP_CARRY: streams[1].leading.delete(0);
      REPEAT_CARRY: streams[1].leading.push_front(streams[1].leading[0]);
      LATE_CARRY: begin
        record = streams[0].leading.pop_front();
        streams[1].leading.push_front(record);
      end
      HEADER_NUMBER: begin
        record = streams[1].leading.pop_back();
        record[0] = !record[0];
        streams[1].leading.push_back(record);
      end
      HEADER_QUARTER: begin
        record = streams[2].leading.pop_back();
        record[17] = !record[17];
        streams[2].leading.push_back(record);
      end
      TRAILER_COUNT: streams[0].trailer[2] = streams[0].trailer[2] + 1;
      TRAILER_ORDER: begin
        record = streams[1].trailer[0];
        streams[1].trailer[0] = streams[1].trailer[1];
        streams[1].trailer[1] = record;
      end
      CARRY_SPARE_BITS: begin
        record = streams[2].leading.pop_front();
        record[12] = 1'b1;
        streams[2].leading.push_front(record);
      end
      UNUSED_TAG: streams[2].leading.push_front({3'b101, 29'(rng.next())});
      default: ;
    endcase

    // a cut stream loses the second frame's second half and trailer
    for (int frame = 0; frame < FRAMES; frame++) begin
      bit [31:0] records[$];
      if (frame > 0 && !(cut && frame == 2)) records = streams[frame - 1].trailer;
      foreach (streams[frame].leading[i]) records.push_back(streams[frame].leading[i]);
      pack(records, beats);
      if (frame == 1) middle = beats.size() + RESIDUAL_BEATS / 2;
      foreach (streams[frame].residual[i]) begin
        if (cut && frame == 1 && i >= RESIDUAL_BEATS / 2) break;
        beats.push_back(streams[frame].residual[i]);
      end
    end
    pack(streams[FRAMES - 1].trailer, beats);

    // damage by beat
    case (variant)
      RESIDUAL_BIT: begin
        int bit_index = rng.below(64);
        data = beats[middle];
        data[bit_index] = !data[bit_index];
        beats[middle] = data;
      end
      DROP_BEAT: beats.delete(middle);
      REPEAT_BEAT: beats.insert(middle, beats[middle]);
      NULL_PAIR: beats.insert(1, 64'd0);
      RESIDUAL_BESIDE_CARRY: beats.insert(1, {32'h0000_0105, streams[0].leading[0]});
      SWAPPED_HALVES: begin
        int beat = middle;
        while (beats[beat][31:0] == beats[beat][63:32]) beat++;
        data = beats[beat];
        beats[beat] = {data[31:0], data[63:32]};
      end
      NULL_IN_DUMP: beats.insert(middle, 64'd0);
      default: ;
    endcase

    foreach (beats[beat]) begin
      if (variant == CUT_WITH_RESET && beat == middle) readout.rdo_reset();
      readout.beat(beats[beat]);
    end
    readout.final_check();
    return report.errors;
  endfunction

  // the stimulus aims every bin through the model's own mapping
  function automatic int mapping_errors();
    shg_model model = new();
    int errors = 0;
    model.load_standard_table();
    for (int quarter = 0; quarter < 4; quarter++) begin
      model.quarter = quarter;
      repeat (20000) begin
        int index = stimulus.uniform_index();
        bit [31:0] word = stimulus.bin_word(quarter, index);
        int mapped;
        int outcome = model.map(word, mapped);
        int swapped_index;
        int swapped_outcome = model.map(stimulus.swapped(word), swapped_index);
        if (outcome != COUNT_BINNED || mapped != index || swapped_outcome != outcome || swapped_index != mapped)
          errors++;
      end
    end
    return errors;
  endfunction

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    stimulus = new(rng);
    traffic();

    for (int number = 0; number < VARIANTS; number++) begin
      variant_t variant;
      int errors;
      bit expect_clean;
      variant = variant_t'(number);
      expect_clean = variant == CLEAN || variant == CUT_WITH_RESET || variant == STIMULUS_AIM;
      if (variant == STIMULUS_AIM) errors = mapping_errors();
      else errors = run_variant(variant);
      $display("%s: %0d checks failed, %s", variant.name(), errors,
               expect_clean == (errors == 0) ? "as expected" : "WRONG");
      if (expect_clean != (errors == 0)) failures++;
    end

    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d variants judged wrongly", failures);
    end
    $finish;
  end

endmodule
