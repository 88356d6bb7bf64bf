module shg_frame_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  increment,
  input  logic        clear,
  output logic [47:0] count
);

  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 12;

  // the increment is registered and each segment takes the carry of the one
  // below a cycle later, which keeps the adders short and settles the count
  // within five cycles of the last event
  logic [1:0] increment_seen;
  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] segment;
  logic [SEGMENTS-2:0] carry;
  logic enable;
  logic gated_clk;

  // the gate also opens in reset, so that the segments are cleared at a clock
  // edge even where the reset level was already low when the clock started
  assign enable = |increment_seen | |carry | clear | ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_seen <= 2'b00;
    end else begin
      increment_seen <= increment;
    end
  end

  shg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    logic [SEGMENT_BITS-1:0] addend;
    logic [SEGMENT_BITS-1:0] next;

    if (index == 0) begin : g_events
      assign addend = {{(SEGMENT_BITS - 2){1'b0}}, {1'b0, increment_seen[0]} + {1'b0, increment_seen[1]}};
    end else begin : g_carry_in
      assign addend = {{(SEGMENT_BITS - 1){1'b0}}, carry[index - 1]};
    end

    if (index < SEGMENTS - 1) begin : g_carry_out
      logic carry_out;

      assign {carry_out, next} = {1'b0, segment[index]} + {1'b0, addend};

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          carry[index] <= 1'b0;
        end else if (clear) begin
          carry[index] <= 1'b0;
        end else begin
          carry[index] <= carry_out;
        end
      end
    end else begin : g_last
      assign next = segment[index] + addend;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        segment[index] <= '0;
      end else if (clear) begin
        segment[index] <= '0;
      end else begin
        segment[index] <= next;
      end
    end
  end

  assign count = segment;

endmodule
