module shg_transport #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_counted,
  input  logic [1:0]  lane0_partition,
  input  logic [13:0] lane0_index,
  input  logic [1:0]  lane1_partition,
  input  logic [13:0] lane1_index,
  output logic [1:0]  inc_valid,
  output logic [13:0] inc_lane0,
  output logic [13:0] inc_lane1
);

  logic [1:0] select;

  assign select[0] = lane_counted[0] & (lane0_partition == PARTITION);
  assign select[1] = lane_counted[1] & (lane1_partition == PARTITION);

  // S4, one copy for each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_valid <= 2'b00;
      inc_lane0 <= 14'd0;
      inc_lane1 <= 14'd0;
    end else begin
      inc_valid <= select;
      if (select[0]) begin
        inc_lane0 <= lane0_index;
      end
      if (select[1]) begin
        inc_lane1 <= lane1_index;
      end
    end
  end

endmodule
