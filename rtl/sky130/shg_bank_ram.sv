module shg_bank_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic select_n;
  logic write_n;
  logic [31:0] unused_low_read;
  logic [31:0] unused_high_read;

  assign select_n = ~enable;
  assign write_n = ~write;

  // the macro drives read data after the falling edge, which still meets the
  // capture flop at the next rising edge as on the single-port macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (read_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_low_read)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (read_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_high_read)
  );

endmodule
