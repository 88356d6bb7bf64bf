module shg_partition
  import shg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,
  input  logic [1:0]                  inc_valid,
  input  logic [13:0]                 inc_lane0,
  input  logic [13:0]                 inc_lane1,
  output logic                        room,
  input  logic                        drain_req,
  output logic                        drain_ack,
  input  logic                        dump_req,
  output logic                        dump_done,
  output logic                        rec_valid,
  output logic [31:0]                 rec_data,
  input  logic                        rec_credit,
  output logic                        init_done
);

  // the chains are stitched in the layout flow
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // request inputs
  logic drain_request;
  logic dump_request;
  logic credit_return;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drain_request <= 1'b0;
      dump_request <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      drain_request <= drain_req;
      dump_request <= dump_req;
      credit_return <= rec_credit;
    end
  end

  // every bank reads on even edges and writes on odd edges
  logic read_cycle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= ~read_cycle;
    end
  end

  // input fifo
  logic [BANKS-1:0][1:0] copy_pending;
  logic [BANKS-1:0][1:0][13:0] copy_data;
  logic [1:0] lane_accept;
  logic input_empty;

  shg_input_fifo u_input (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .inc_valid    (inc_valid),
    .inc_lane0    (inc_lane0),
    .inc_lane1    (inc_lane1),
    .init_done    (init_done),
    .lane_accept  (lane_accept),
    .copy_pending (copy_pending),
    .copy_data    (copy_data),
    .room         (room),
    .empty        (input_empty)
  );

  // initialization and drain
  logic init_active;
  logic [WORD_BITS-1:0] init_word;
  logic [BANKS-1:0] bank_idle;
  logic records_idle;

  shg_partition_control u_control (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .drain_request (drain_request),
    .input_empty   (input_empty),
    .bank_idle     (bank_idle),
    .records_idle  (records_idle),
    .init_active   (init_active),
    .init_word     (init_word),
    .init_done     (init_done),
    .drain_ack     (drain_ack)
  );

  // dump
  logic dump_active;
  logic [BANKS-1:0] dump_read;
  logic [WORD_BITS-1:0] dump_word;
  logic dump_issue;
  logic dump_space;

  shg_partition_dump u_dump (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .dump_request (dump_request),
    .init_active  (init_active),
    .read_cycle   (read_cycle),
    .dump_space   (dump_space),
    .records_idle (records_idle),
    .dump_active  (dump_active),
    .dump_read    (dump_read),
    .dump_word    (dump_word),
    .dump_issue   (dump_issue),
    .dump_done    (dump_done)
  );

  // banks
  logic [BANKS-1:0][1:0] bank_accept;
  logic [BANKS-1:0] carry_valid;
  logic [BANKS-1:0][WORD_BITS-1:0] carry_word;
  logic [BANKS-1:0][7:0] carry_mask;
  logic [BANKS-1:0] carry_pop;
  logic [BANKS-1:0] bank_record_valid;
  logic [BANKS-1:0][31:0] bank_record;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] lane_valid;
    logic [1:0][WORD_BITS-1:0] lane_word;
    logic [1:0][2:0] lane_counter;

    // increment fields: word in 13:5, bank in 4:3, counter in 2:0
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign lane_valid[lane] = copy_pending[bank][lane] & (copy_data[bank][lane][4:3] == 2'(bank));
      assign lane_word[lane] = copy_data[bank][lane][13:5];
      assign lane_counter[lane] = copy_data[bank][lane][2:0];
    end

    shg_bank_controller u_controller (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .test_mode         (test_mode),
      .read_cycle        (read_cycle),
      .init_active       (init_active),
      .init_word         (init_word),
      .lane_valid        (lane_valid),
      .lane_word         (lane_word),
      .lane_counter      (lane_counter),
      .lane_accept       (bank_accept[bank]),
      .dump_active       (dump_active),
      .dump_read         (dump_read[bank]),
      .dump_word         (dump_word),
      .carry_pop         (carry_pop[bank]),
      .carry_valid       (carry_valid[bank]),
      .carry_word        (carry_word[bank]),
      .carry_mask        (carry_mask[bank]),
      .dump_record_valid (bank_record_valid[bank]),
      .dump_record       (bank_record[bank]),
      .idle              (bank_idle[bank])
    );
  end

  assign lane_accept = bank_accept[0] | bank_accept[1] | bank_accept[2] | bank_accept[3];

  // residual records, from one bank at a time
  logic dump_record_valid;
  logic [31:0] dump_record;

  always_comb begin
    dump_record = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      dump_record = dump_record | ({32{bank_record_valid[bank]}} & bank_record[bank]);
    end
  end

  assign dump_record_valid = |bank_record_valid;

  // record fifo
  shg_partition_records u_records (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .carry_valid       (carry_valid),
    .carry_word        (carry_word),
    .carry_mask        (carry_mask),
    .carry_pop         (carry_pop),
    .dump_record_valid (dump_record_valid),
    .dump_record       (dump_record),
    .dump_issue        (dump_issue),
    .dump_space        (dump_space),
    .credit_return     (credit_return),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .idle              (records_idle)
  );

  one_dump_record: assert property (@(posedge clk_core) disable iff (!rst_core_n) $onehot0(bank_record_valid));

endmodule
