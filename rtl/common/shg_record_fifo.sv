module shg_record_fifo
  import shg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  output logic        rec_credit,
  input  logic        pop,
  output logic        not_empty,
  output logic [31:0] head_data
);

  localparam int POINTER_BITS = $clog2(TOP_RECORD_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [31:0] row_data [TOP_RECORD_DEPTH];

  // rows, written straight from the partition's record port
  for (genvar row = 0; row < TOP_RECORD_DEPTH; row++) begin : g_row
    logic row_clk;
    logic [31:0] data;

    shg_clock_gate u_gate (
      .clk         (clk),
      .enable      (rec_valid & (write_pointer == POINTER_BITS'(row))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= rec_data;
    end

    assign row_data[row] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      rec_credit <= 1'b0;
    end else begin
      if (rec_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, rec_valid} - {{POINTER_BITS{1'b0}}, pop};
      rec_credit <= pop;
    end
  end

  assign not_empty = count != '0;
  assign head_data = row_data[read_pointer];

  // the partition holds one credit for each free row
  always_ff @(posedge clk) begin
    if (rst_n && rec_valid) begin
      no_overflow: assert (count < (POINTER_BITS + 1)'(TOP_RECORD_DEPTH));
    end
  end

endmodule
