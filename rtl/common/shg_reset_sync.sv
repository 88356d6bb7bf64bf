module shg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_reset_n;
  logic released_n;

  // test_mode also holds the synchronizer flops out of reset during shift
  assign sync_reset_n = rst_n_in | test_mode;

  shg_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_reset_n),
    .d     (1'b1),
    .q     (released_n)
  );

  assign rst_n_out = released_n | test_mode;

endmodule
