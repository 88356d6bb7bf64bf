module shg_table_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  logic select_n;
  logic write_n;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] macro_data;
  // verilator lint_on UNUSEDSIGNAL

  assign select_n = ~enable;
  assign write_n = ~write;

  // only the lower half of each macro word is used
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'h3),
    .addr0  (address),
    .din0   ({16'd0, write_data}),
    .dout0  (macro_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    // verilator lint_off PINCONNECTEMPTY
    .dout1  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign read_data = macro_data[15:0];

endmodule
