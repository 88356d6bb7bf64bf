module shg_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [1:0]  config_target,
  input  logic [3:0]  config_index,
  input  logic [7:0]  config_address,
  input  logic [7:0]  config_entry,
  output logic [1:0]  quarter,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_data,
  output logic        table_ready
);

  logic quarter_write;
  logic entry_write;
  logic [7:0] clear_address;

  assign entry_write = config_valid & (config_target == 2'b00);
  assign quarter_write = config_valid & (config_target == 2'b01) & (config_index == 4'd0);

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter <= 2'd0;
    end else if (quarter_write) begin
      quarter <= config_entry[1:0];
    end
  end

  // clear every entry after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_address <= clear_address + 8'd1;
      table_ready <= clear_address == 8'hff;
    end
  end

  // write port of both lane copies
  assign table_write = ~table_ready | entry_write;
  assign table_address = table_ready ? config_address : clear_address;
  assign table_data = table_ready ? {8'd0, config_entry} : 16'd0;

endmodule
