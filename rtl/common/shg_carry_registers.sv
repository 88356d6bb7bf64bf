module shg_carry_registers
  import shg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_word,
  input  logic [7:0]           push_mask,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WORD_BITS-1:0] head_word,
  output logic [7:0]           head_mask,
  output logic [1:0]           free
);

  logic second_valid;
  logic [WORD_BITS-1:0] second_word;
  logic [7:0] second_mask;

  // the head leaves first, then a push fills the first empty place
  logic shift;
  logic load_head;
  logic load_second;

  assign shift = pop & second_valid;
  assign load_head = push & (pop ? ~second_valid : ~head_valid);
  assign load_second = push & ~load_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | shift | load_head;
      second_valid <= (second_valid & ~pop) | load_second;
    end
  end

  // payloads, clocked only when they load, because carries are rare
  logic head_clk;
  logic second_clk;

  shg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (shift | load_head),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  shg_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (shift) begin
      head_word <= second_word;
      head_mask <= second_mask;
    end else begin
      head_word <= push_word;
      head_mask <= push_mask;
    end
  end

  always_ff @(posedge second_clk) begin
    second_word <= push_word;
    second_mask <= push_mask;
  end

  assign free = 2'd2 - {1'b0, head_valid} - {1'b0, second_valid};

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> (pop | ~second_valid));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
