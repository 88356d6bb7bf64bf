# file: rtl/common/shg_transport.sv
# expect: 7 pass
# one more transport register, the spare cycle of the specification
s/^\(\s*\)inc_\(valid\|lane0\|lane1\) <=/\1early_\2 <=/
/^  logic \[1:0\] select;/a\
  logic [1:0] early_valid;\
  logic [13:0] early_lane0;\
  logic [13:0] early_lane1;
/^endmodule/i\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      inc_valid <= 2'b00;\
      inc_lane0 <= 14'd0;\
      inc_lane1 <= 14'd0;\
    end else begin\
      inc_valid <= early_valid;\
      inc_lane0 <= early_lane0;\
      inc_lane1 <= early_lane1;\
    end\
  end\

