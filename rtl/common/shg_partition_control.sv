module shg_partition_control
  import shg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 drain_request,
  input  logic                 input_empty,
  input  logic [BANKS-1:0]     bank_idle,
  input  logic                 records_idle,
  output logic                 init_active,
  output logic [WORD_BITS-1:0] init_word,
  output logic                 init_done,
  output logic                 drain_ack
);

  // clear every word of the four banks, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_word <= init_word + 1'b1;
        if (&init_word) begin
          init_active <= 1'b0;
        end
      end
      init_done <= ~init_active;
    end
  end

  // drain, answered once everything after the request has left
  logic drain_pending;
  logic answer;

  assign answer = drain_pending & ~init_active & input_empty & (&bank_idle) & records_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_ack <= 1'b0;
    end else begin
      drain_pending <= (drain_pending & ~answer) | drain_request;
      drain_ack <= answer;
    end
  end

endmodule
