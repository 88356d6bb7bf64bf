`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real RDO_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int PARTITIONS = 4;
  localparam int CORE_OUTPUTS = 1 + 5 * PARTITIONS;
  localparam real WATCHDOG_NS = 600_000.0;

  logic clk_core = 1'b0;
  logic clk_rdo = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rdo_n = 1'b0;
  logic evt_valid = 1'b0;
  logic [1:0] evt_keep = 2'b00;
  logic [63:0] evt_data = 64'd0;
  logic rdo_ready = 1'b0;
  wire evt_ready;
  wire rdo_valid;
  wire [63:0] rdo_data;
  wire [27:0] scan_out;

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
    .rdo_ready  (rdo_ready),
    .rdo_data   (rdo_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (28'd0),
    .scan_out   (scan_out)
  );

  // clocks, the readout clock at a phase of its own
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #(RDO_PERIOD / 2) clk_rdo = ~clk_rdo;
  end

  // control outputs of the top and of each partition
  wire [CORE_OUTPUTS-1:0] core_outputs = {
    dut.u_partition3.init_done, dut.u_partition3.rec_valid, dut.u_partition3.dump_done, dut.u_partition3.drain_ack, dut.u_partition3.room,
    dut.u_partition2.init_done, dut.u_partition2.rec_valid, dut.u_partition2.dump_done, dut.u_partition2.drain_ack, dut.u_partition2.room,
    dut.u_partition1.init_done, dut.u_partition1.rec_valid, dut.u_partition1.dump_done, dut.u_partition1.drain_ack, dut.u_partition1.room,
    dut.u_partition0.init_done, dut.u_partition0.rec_valid, dut.u_partition0.dump_done, dut.u_partition0.drain_ack, dut.u_partition0.room,
    evt_ready
  };

  localparam int OUTPUTS = CORE_OUTPUTS + 1;

  string names [OUTPUTS];
  longint unsigned samples [OUTPUTS];
  longint unsigned high_samples [OUTPUTS];
  real first_unknown [OUTPUTS];
  string fields [5] = '{"room", "drain_ack", "dump_done", "rec_valid", "init_done"};

  initial begin
    names[0] = "evt_ready";
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int field = 0; field < 5; field++) begin
        names[1 + 5 * partition + field] = $sformatf("u_partition%0d.%s", partition, fields[field]);
      end
    end
    names[CORE_OUTPUTS] = "rdo_valid";
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      high_samples[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  function automatic void sample(int index, logic value);
    samples[index]++;
    if (value === 1'b1) begin
      high_samples[index]++;
    end
    if ($isunknown(value) && first_unknown[index] < 0.0) begin
      first_unknown[index] = $realtime;
    end
  endfunction

  // reset length as counted in each clock
  int core_reset_cycles = 0;
  int rdo_reset_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
    end
  end

  always @(posedge clk_rdo) begin
    if (!rst_rdo_n) begin
      rdo_reset_cycles++;
    end
  end

  // every edge of an output's own clock is a sample
  always @(clk_core) begin
    if (checking) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        sample(index, core_outputs[index]);
      end
    end
  end

  always @(clk_rdo) begin
    if (checking) begin
      sample(CORE_OUTPUTS, rdo_valid);
    end
  end

  // the board's ready changes at random
  int unsigned seed = 1;
  string level = "rtl";

  always @(posedge clk_rdo) begin
    rdo_ready <= ($urandom % 4) != 0;
  end

  // one beat, held until it is taken
  task automatic send(input logic [1:0] keep, input logic [31:0] lane0, input logic [31:0] lane1);
    @(negedge clk_core);
    evt_valid = 1'b1;
    evt_keep = keep;
    evt_data = {lane1, lane0};
    do begin
      @(posedge clk_core);
    end while (evt_ready !== 1'b1);
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_keep = 2'b00;
  endtask

  function automatic logic [31:0] table_write(int tail, int head, int plane);
    return {2'b01, 2'b00, 4'd0, 4'(tail), 4'(head), 8'd0, 1'b1, 7'(plane)};
  endfunction

  // an event of this chip's quarter 0: crystal sum 192 to 239, distance 64 to 127
  function automatic logic [31:0] owned_event(int view, int distance, int ring);
    int sum;
    int crystal_a;
    int crystal_b;

    sum = 192 + view;
    if ((distance & 1) != (sum & 1)) begin
      distance = distance + 1;
    end
    crystal_a = (sum + distance) / 2;
    crystal_b = (sum - distance) / 2;
    return {2'b00, 6'd0, 4'(ring), 8'(crystal_b), 4'(ring), 8'(crystal_a)};
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("level=%s", level));
    void'($urandom(seed));

    // both resets at power-up, then checks from the cycle after their minimum length
    wait (core_reset_cycles >= RESET_CYCLES && rdo_reset_cycles >= RESET_CYCLES);
    checking = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.4 rst_rdo_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.7 rst_core_n = 1'b1;

    // initialization
    wait (evt_ready === 1'b1);
    $display("XCHECK note: initialization done at %0.1f ns", $realtime);

    // table entries of segment 0 and the quarter register
    for (int tail = 0; tail < 16; tail++) begin
      for (int head = tail - 1; head <= tail + 1; head++) begin
        if (head >= 0 && head < 16) begin
          send(2'b01, table_write(tail, head, tail + head), 32'd0);
        end
      end
    end
    send(2'b01, {2'b01, 2'b01, 4'd0, 22'd0, 2'd0}, 32'd0);

    // spread events with a few unknown words and unused lanes
    for (int beat = 0; beat < 1500; beat++) begin
      logic [31:0] lanes [2];

      for (int lane = 0; lane < 2; lane++) begin
        if ($urandom % 50 == 0) begin
          lanes[lane] = {2'b11, 30'($urandom)};
        end else begin
          lanes[lane] = owned_event($urandom % 48, 64 + $urandom % 63, $urandom % 16);
        end
      end
      send(($urandom % 8 == 0) ? 2'b01 : 2'b11, lanes[0], lanes[1]);
    end

    // a hot bin in each partition, for carries
    for (int beat = 0; beat < 600; beat++) begin
      send(2'b11, owned_event(12 * (beat % 4), 100, 3), owned_event(12 * (beat % 4), 100, 3));
    end

    // a frame marker: drain, dump and trailer
    send(2'b01, {2'b10, 14'd0, 16'd1}, 32'd0);
    repeat (4) @(posedge clk_core);
    wait (evt_ready === 1'b1);
    $display("XCHECK note: frame dumped at %0.1f ns", $realtime);

    for (int beat = 0; beat < 200; beat++) begin
      send(2'b11, owned_event($urandom % 48, 64 + $urandom % 63, 5), owned_event($urandom % 48, 64 + $urandom % 63, 6));
    end
    repeat (200) @(posedge clk_rdo);
    report(1'b0);
  end

  initial begin
    #(WATCHDOG_NS);
    report(1'b1);
  end

  // a control output passes when it was never unknown and the traffic raised it
  function automatic void report(bit timed_out);
    int failures;

    failures = 0;
    if (timed_out) begin
      $display("XCHECK FAIL %s, the run did not finish within %0.0f ns", level, WATCHDOG_NS);
      failures++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0.0) begin
        $display("XCHECK FAIL %s %s: unknown at %0.1f ns", level, names[index], first_unknown[index]);
        failures++;
      end else if (high_samples[index] == 0) begin
        $display("XCHECK FAIL %s %s: never high in %0d samples", level, names[index], samples[index]);
        failures++;
      end else begin
        $display("XCHECK pass %s %s: %0d samples, %0d high", level, names[index], samples[index], high_samples[index]);
      end
    end

    if (failures == 0) begin
      $display("XCHECK PASS %s, %0d outputs", level, OUTPUTS);
      $finish;
    end
    $display("XCHECK FAIL %s, %0d failures over %0d outputs", level, failures, OUTPUTS);
    $fatal(1);
  endfunction

endmodule
