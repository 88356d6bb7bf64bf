`timescale 1ns/1ps

module latency_tb;
  import shg_pkg::*;

  localparam int INIT_LIMIT = 3000;
  localparam int WATCH_LIMIT = 40;
  localparam int IDLE_CYCLES = 16;

  // table entry of rings 0 and 0, valid with plane 0
  localparam logic [31:0] TABLE_WORD = 32'h4000_0080;

  // crystals 150 and 60 on ring 0 give angle 4 and radial bin 26, so in quarter 0
  // partition 1, bank 2, word 2 and counter 6
  localparam logic [31:0] EVENT_WORD = 32'h0003_c096;
  localparam int PARTITION = 1;
  localparam int BANK = 2;

  logic clk_core = 1'b0;
  logic clk_rdo = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rdo_n = 1'b0;
  logic evt_valid = 1'b0;
  logic [1:0] evt_keep = 2'b00;
  logic [63:0] evt_data = 64'd0;
  wire evt_ready;
  wire rdo_valid;
  wire [63:0] rdo_data;
  wire [SCAN_CHAINS-1:0] scan_out;

  shg_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_keep   (evt_keep),
    .evt_data   (evt_data),
    .clk_rdo    (clk_rdo),
    .rst_rdo_n  (rst_rdo_n),
    .rdo_valid  (rdo_valid),
    .rdo_ready  (1'b1),
    .rdo_data   (rdo_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #4.0 clk_core = ~clk_core;
  always #5.0 clk_rdo = ~clk_rdo;

  // rising edges of clk_core so far
  int edges = 0;

  always @(posedge clk_core) begin
    edges <= edges + 1;
  end

  // buffer entries in use, one bit for each bank of each partition
  logic [PARTITIONS-1:0][BANKS-1:0] held;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign held[0][bank] = |dut.u_partition0.g_bank[bank].u_controller.u_buffer.valid;
    assign held[1][bank] = |dut.u_partition1.g_bank[bank].u_controller.u_buffer.valid;
    assign held[2][bank] = |dut.u_partition2.g_bank[bank].u_controller.u_buffer.valid;
    assign held[3][bank] = |dut.u_partition3.g_bank[bank].u_controller.u_buffer.valid;
  end

  // Inputs change and outputs are read at the falling edge, where every register
  // of the rising edge before has settled.
  task automatic wait_ready(int limit, string what);
    int waited = 0;
    @(negedge clk_core);
    while (evt_ready !== 1'b1) begin
      if (++waited > limit) begin
        $display("LATENCY FAIL evt_ready stayed low for %0d cycles %s", limit, what);
        $finish;
      end
      @(negedge clk_core);
    end
  endtask

  // the edge at which the beat is taken
  task automatic send(logic [31:0] word, output int taken);
    evt_valid = 1'b1;
    evt_keep = 2'b01;
    evt_data = {32'd0, word};
    while (evt_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    taken = edges + 1;
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_keep = 2'b00;
    evt_data = 64'd0;
  endtask

  initial begin
    int taken;
    int merged;

    // reset and bank clear
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_rdo_n = 1'b1;
    wait_ready(INIT_LIMIT, "after reset");

    // one table entry, then an idle pipeline
    send(TABLE_WORD, taken);
    wait_ready(WATCH_LIMIT, "after the table write");
    repeat (IDLE_CYCLES) @(negedge clk_core);
    if (held !== '0) begin
      $display("LATENCY FAIL buffer entries in use before the event: %b", held);
      $finish;
    end

    // one event, watched until a buffer entry holds it
    send(EVENT_WORD, taken);
    merged = -1;
    while (merged < 0 && edges - taken < WATCH_LIMIT) begin
      if (held !== '0) begin
        merged = edges;
      end else begin
        @(negedge clk_core);
      end
    end
    if (merged < 0) begin
      $display("LATENCY FAIL no buffer entry held the event %0d cycles after edge %0d", WATCH_LIMIT, taken);
    end else if (held[PARTITION][BANK] !== 1'b1 || $countones(held) != 1) begin
      $display("LATENCY FAIL the event went to the wrong bank: %b", held);
    end else begin
      $display("LATENCY %0d cycles, taken at edge %0d, held in partition %0d bank %0d at edge %0d",
               merged - taken, taken, PARTITION, BANK, merged);
    end
    $finish;
  end

endmodule
