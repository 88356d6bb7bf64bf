module shg_queue_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop,
  input  logic       clear,
  input  logic [8:0] write_gray,
  output logic [8:0] read_gray,
  input  logic       read,
  output logic       available,
  output logic       ram_read,
  output logic [7:0] ram_address,
  output logic       fetch_valid
);

  logic [8:0] read_pointer;
  logic [8:0] read_next;
  logic [8:0] write_gray_sync;
  logic [8:0] write_binary;
  logic [8:0] write_copy;

  // write pointer from the core side
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_sync
    shg_sync #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_binary
    assign write_binary[bit_index] = ^write_gray_sync[8:bit_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_copy <= 9'd0;
      fetch_valid <= 1'b0;
    end else if (stop) begin
      write_copy <= 9'd0;
      fetch_valid <= 1'b0;
    end else begin
      write_copy <= write_binary;
      fetch_valid <= ram_read;
    end
  end

  assign available = ~stop & (read_pointer != write_copy);
  assign ram_read = read & available;
  assign ram_address = read_pointer[7:0];
  assign read_next = read_pointer + {8'd0, ram_read};

  // cleared only while both sides are stopped, as the write pointer is
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
