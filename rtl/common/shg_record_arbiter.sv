module shg_record_arbiter
  import shg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       fifo_not_empty,
  input  logic [3:0][31:0] fifo_data,
  output logic [3:0]       fifo_pop,
  input  logic             control_valid,
  input  logic [31:0]      control_data,
  input  logic             control_header,
  output logic             control_taken,
  input  logic             residual_phase,
  input  logic             out_accept,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_header
);

  logic advance;
  logic [1:0] last;
  logic [3:0] grant;
  logic [1:0] grant_index;
  logic [31:0] chosen;

  assign advance = ~out_valid | out_accept;

  // round robin from the partition after the last one served
  always_comb begin
    grant = 4'b0000;
    grant_index = last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (fifo_not_empty[2'(last + 2'(offset))]) begin
        grant = 4'b0000;
        grant[2'(last + 2'(offset))] = 1'b1;
        grant_index = 2'(last + 2'(offset));
      end
    end
  end

  // frame records go first, and come only while the fifos are empty
  assign control_taken = advance & control_valid;
  assign fifo_pop = (advance & ~control_valid) ? grant : 4'b0000;

  // a carry gets its partition field, a residual stays as it is
  always_comb begin
    chosen = fifo_data[grant_index];
    if (!residual_phase) begin
      chosen[28:27] = grant_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_header <= 1'b0;
      last <= 2'd3;
    end else if (advance) begin
      out_valid <= control_valid | (|fifo_not_empty);
      out_header <= control_valid & control_header;
      if (!control_valid && |fifo_not_empty) begin
        last <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= control_valid ? control_data : chosen;
    end
  end

endmodule
