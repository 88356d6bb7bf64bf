module shg_queue_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        clear,
  input  logic        cut,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_header,
  output logic        record_accept,
  output logic        header_written,
  input  logic [8:0]  read_gray,
  output logic [8:0]  write_gray,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_data
);

  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic [8:0] read_gray_sync;
  logic [8:0] read_binary;
  logic full;

  // read pointer from the readout side
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_sync
    shg_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_binary
    assign read_binary[bit_index] = ^read_gray_sync[8:bit_index];
  end

  // a cut dump is read out of the path and dropped
  assign ram_write = record_valid & ~cut & ~stop & ~full;
  assign record_accept = record_valid & (cut | (~stop & ~full));
  assign header_written = ram_write & record_header;
  assign ram_address = write_pointer[7:0];
  assign ram_data = record_data;
  assign write_next = write_pointer + {8'd0, ram_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (stop) begin
      full <= 1'b0;
    end else begin
      full <= (write_next ^ read_binary) == 9'h100;
    end
  end

  // the pointer has no asynchronous reset and is cleared only while both
  // sides are stopped, because the readout side may be sampling it
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

endmodule
