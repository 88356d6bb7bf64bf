module shg_partition_records
  import shg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [BANKS-1:0]                carry_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0] carry_word,
  input  logic [BANKS-1:0][7:0]           carry_mask,
  output logic [BANKS-1:0]                carry_pop,
  input  logic                            dump_record_valid,
  input  logic [31:0]                     dump_record,
  input  logic                            dump_issue,
  output logic                            dump_space,
  input  logic                            credit_return,
  output logic                            rec_valid,
  output logic [31:0]                     rec_data,
  output logic                            idle
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(TOP_RECORD_DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS:0] committed;
  logic [CREDIT_BITS-1:0] credits;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // Each dump read reserves its two records, which arrive on fixed cycles and
  // cannot wait, so a carry takes only a row that no dump record has claimed.
  assign committed = {1'b0, count} + {1'b0, reserved};
  assign dump_space = committed <= (COUNT_BITS + 1)'(DEPTH - 2);

  // carries, round robin over the banks
  logic [1:0] last_bank;
  logic carry_room;
  logic [1:0] granted_bank;
  logic any_grant;

  assign carry_room = ~dump_record_valid & (committed < (COUNT_BITS + 1)'(DEPTH));

  always_comb begin
    granted_bank = last_bank;
    any_grant = 1'b0;
    for (int offset = 1; offset <= BANKS; offset++) begin
      logic [1:0] bank;
      bank = last_bank + 2'(offset);
      if (!any_grant && carry_valid[bank]) begin
        granted_bank = bank;
        any_grant = 1'b1;
      end
    end
  end

  always_comb begin
    carry_pop = '0;
    carry_pop[granted_bank] = carry_room & any_grant;
  end

  // fifo rows
  logic write;
  logic [31:0] write_data;

  assign write = dump_record_valid | (carry_room & any_grant);
  assign write_data = dump_record_valid ? dump_record : {TAG_CARRY, 2'b00, granted_bank, carry_word[granted_bank], 8'h00, carry_mask[granted_bank]};

  logic [DEPTH-1:0][31:0] row_data;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;
    logic [31:0] stored;

    shg_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == POINTER_BITS'(row))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= write_data;
    end

    assign row_data[row] = stored;
  end

  // send against credits
  logic send;

  assign send = (count != '0) & (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      reserved <= '0;
      credits <= CREDIT_BITS'(TOP_RECORD_DEPTH);
      write_pointer <= '0;
      read_pointer <= '0;
      last_bank <= 2'd0;
      rec_valid <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(send);
      reserved <= reserved + (dump_issue ? COUNT_BITS'(2) : '0) - COUNT_BITS'(dump_record_valid);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (carry_room & any_grant) begin
        last_bank <= granted_bank;
      end
      rec_valid <= send;
    end
  end

  logic out_clk;

  shg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rec_data <= row_data[read_pointer];
  end

  assign idle = (count == '0) & (reserved == '0) & ~rec_valid;

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) write |-> (count < COUNT_BITS'(DEPTH)) | send);
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) credit_return |-> credits < CREDIT_BITS'(TOP_RECORD_DEPTH));
  dump_reserved: assert property (@(posedge clk) disable iff (!rst_n) dump_record_valid |-> reserved != '0);

endmodule
