module shg_partition_dump
  import shg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dump_request,
  input  logic                 init_active,
  input  logic                 read_cycle,
  input  logic                 dump_space,
  input  logic                 records_idle,
  output logic                 dump_active,
  output logic [BANKS-1:0]     dump_read,
  output logic [WORD_BITS-1:0] dump_word,
  output logic                 dump_issue,
  output logic                 dump_done
);

  localparam int INDEX_BITS = $clog2(BANKS) + WORD_BITS;

  logic [INDEX_BITS-1:0] index;
  logic issued_all;
  logic [$clog2(BANKS)-1:0] bank;

  assign {bank, dump_word} = index;

  // one word every second cycle at most, bank 0 to 3 and word 0 to 511
  assign dump_issue = dump_active & ~issued_all & ~init_active & ~read_cycle & dump_space;

  always_comb begin
    dump_read = '0;
    dump_read[bank] = dump_issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      issued_all <= 1'b0;
      index <= '0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= 1'b0;
      if (!dump_active) begin
        if (dump_request) begin
          dump_active <= 1'b1;
          issued_all <= 1'b0;
          index <= '0;
        end
      end else if (dump_issue) begin
        index <= index + 1'b1;
        issued_all <= &index;
      end else if (issued_all & records_idle) begin
        dump_active <= 1'b0;
        dump_done <= 1'b1;
      end
    end
  end

endmodule
