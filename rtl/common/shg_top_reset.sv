module shg_top_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_rdo,
  input  logic rst_rdo_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_stop,
  output logic core_clear,
  output logic rdo_rst_n,
  output logic rdo_stop,
  output logic rdo_clear
);

  // own resets
  shg_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  shg_reset_sync u_rdo_reset (
    .clk       (clk_rdo),
    .rst_n_in  (rst_rdo_n),
    .test_mode (test_mode),
    .rst_n_out (rdo_rst_n)
  );

  // reset state as a flop, to keep reset nets out of the other domain
  logic core_running;
  logic rdo_running;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_rdo or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      rdo_running <= 1'b0;
    end else begin
      rdo_running <= 1'b1;
    end
  end

  // the other side's reset, taken as asserted while this side is in reset
  logic rdo_running_at_core;
  logic core_running_at_rdo;

  shg_sync #(
    .RESET_VALUE (1'b0)
  ) u_rdo_running_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rdo_running),
    .q     (rdo_running_at_core)
  );

  shg_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (clk_rdo),
    .rst_n (rdo_rst_n),
    .d     (core_running),
    .q     (core_running_at_rdo)
  );

  // stopped flags, registered for the crossing and set by the own reset
  logic core_stop_flag;
  logic rdo_stop_flag;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stop_flag <= 1'b1;
    end else begin
      core_stop_flag <= ~rdo_running_at_core;
    end
  end

  always_ff @(posedge clk_rdo or negedge rdo_rst_n) begin
    if (!rdo_rst_n) begin
      rdo_stop_flag <= 1'b1;
    end else begin
      rdo_stop_flag <= ~core_running_at_rdo;
    end
  end

  // a side is stopped from the first sign of either reset until its own
  // flag, as sent across, has fallen
  assign core_stop = core_stop_flag | ~rdo_running_at_core;
  assign rdo_stop = rdo_stop_flag | ~core_running_at_rdo;

  // the other side's stopped flag
  // these synchronizers are never reset, because a side must see the other
  // one stop while it is still in reset itself, or its own pointer would not
  // be cleared before it runs again
  logic rdo_stopped_at_core;
  logic core_stopped_at_rdo;

  shg_sync #(
    .RESET_VALUE (1'b0)
  ) u_rdo_stopped_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rdo_stop_flag),
    .q     (rdo_stopped_at_core)
  );

  shg_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_stopped_sync (
    .clk   (clk_rdo),
    .rst_n (1'b1),
    .d     (core_stop_flag),
    .q     (core_stopped_at_rdo)
  );

  assign core_clear = core_stop & rdo_stopped_at_core;
  assign rdo_clear = rdo_stop & core_stopped_at_rdo;

endmodule
