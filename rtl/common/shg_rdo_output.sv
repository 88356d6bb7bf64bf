module shg_rdo_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stop,
  input  logic        push,
  input  logic [63:0] push_beat,
  output logic        space,
  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [63:0] rdo_data
);

  logic spare_valid;
  logic [63:0] spare_data;
  logic advance;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  // rdo_ready is used only here, where it moves the buffer directly
  assign advance = ~rdo_valid | rdo_ready;
  assign head_load = advance & (spare_valid | push);
  assign spare_load = push & (~advance | spare_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
      spare_valid <= 1'b0;
      space <= 1'b0;
    end else if (stop) begin
      rdo_valid <= 1'b0;
      spare_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      if (advance) begin
        rdo_valid <= spare_valid | push;
        spare_valid <= spare_valid & push;
      end else begin
        spare_valid <= spare_valid | push;
      end

      // space ignores a pop at this edge and needs no path from rdo_ready
      space <= ({1'b0, rdo_valid} + {1'b0, spare_valid} + {1'b0, push}) <= 2'd1;
    end
  end

  // data rows
  shg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  shg_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_data <= 64'd0;
    end else begin
      rdo_data <= spare_valid ? spare_data : push_beat;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_beat;
  end

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      no_overrun: assert (!(rdo_valid && spare_valid));
    end
  end

endmodule
