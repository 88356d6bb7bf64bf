module shg_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [1:0]  load_keep,
  input  logic [63:0] load_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_keep,
  output logic [63:0] head_data,
  output logic        tail_valid,
  output logic [1:0]  tail_keep,
  output logic [3:0]  tail_kinds
);

  logic spare_valid;
  logic [63:0] spare_data;
  logic advance;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  // the head is a fixed register, so the lookup path has no row select
  assign advance = pop | ~head_valid;
  assign head_load = advance & (spare_valid | load);
  assign spare_load = load & (spare_valid | ~advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= spare_valid | load;
      spare_valid <= spare_valid & load;
    end else begin
      spare_valid <= spare_valid | load;
    end
  end

  // rows, loaded straight from the event pins
  shg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  shg_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_keep <= spare_valid ? tail_keep : load_keep;
    head_data <= spare_valid ? spare_data : load_data;
  end

  always_ff @(posedge spare_clk) begin
    tail_keep <= load_keep;
    spare_data <= load_data;
  end

  assign tail_valid = spare_valid;
  assign tail_kinds = {spare_data[63:62], spare_data[31:30]};

endmodule
