module shg_bank_controller
  import shg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      read_cycle,
  input  logic                      init_active,
  input  logic [WORD_BITS-1:0]      init_word,
  input  logic [1:0]                lane_valid,
  input  logic [1:0][WORD_BITS-1:0] lane_word,
  input  logic [1:0][2:0]           lane_counter,
  output logic [1:0]                lane_accept,
  input  logic                      dump_active,
  input  logic                      dump_read,
  input  logic [WORD_BITS-1:0]      dump_word,
  input  logic                      carry_pop,
  output logic                      carry_valid,
  output logic [WORD_BITS-1:0]      carry_word,
  output logic [7:0]                carry_mask,
  output logic                      dump_record_valid,
  output logic [31:0]               dump_record,
  output logic                      idle
);

  // port registers of the memory
  logic ram_enable;
  logic ram_write;
  logic [WORD_BITS-1:0] ram_address;
  logic [63:0] sum_data;
  logic [63:0] ram_read_data;

  // read stage, loaded at even edges
  logic read_valid;
  logic read_dump;
  logic [WORD_BITS-1:0] read_word;
  logic [31:0] read_counts;

  logic [63:0] capture_data;
  logic sum_dump;

  // coalescing buffer
  logic pick_allowed;
  logic pick;
  logic [WORD_BITS-1:0] pick_word;
  logic leaving;
  logic [31:0] leaving_counts;
  logic buffer_empty;

  shg_bank_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .read_cycle      (read_cycle),
    .lane_valid      (lane_valid),
    .lane_word       (lane_word),
    .lane_counter    (lane_counter),
    .lane_accept     (lane_accept),
    .pick_allowed    (pick_allowed),
    .read_next       (ram_enable & ~ram_write),
    .read_next_word  (ram_address),
    .write_next      (read_valid),
    .write_next_word (read_word),
    .pick            (pick),
    .pick_word       (pick_word),
    .leaving         (leaving),
    .leaving_counts  (leaving_counts),
    .empty           (buffer_empty)
  );

  // carry registers
  // An entry is picked only while the free registers, counting the one that
  // leaves in this cycle, outnumber the earlier reads whose sums are not yet
  // known. Every read that wraps then finds a register even when the record
  // path is blocked, and while records move a pick is still made every second
  // cycle.
  logic [7:0] sum_mask;
  logic carry_push;
  logic [1:0] carry_free;
  logic [1:0] free_after_pop;
  logic may_wrap;

  assign carry_push = read_cycle & read_valid & ~read_dump & (|sum_mask);

  shg_carry_registers u_carry (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (carry_push),
    .push_word  (read_word),
    .push_mask  (sum_mask),
    .pop        (carry_pop),
    .head_valid (carry_valid),
    .head_word  (carry_word),
    .head_mask  (carry_mask),
    .free       (carry_free)
  );

  assign free_after_pop = carry_free + {1'b0, carry_pop};
  assign may_wrap = read_valid & ~read_dump;
  assign pick_allowed = ~read_cycle & ~init_active & ~dump_active & (free_after_pop > {1'b0, may_wrap});

  // memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else if (init_active) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
    end else if (read_cycle) begin
      ram_enable <= read_valid;
      ram_write <= 1'b1;
    end else begin
      ram_enable <= pick | dump_read;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      ram_address <= init_word;
    end else if (read_cycle) begin
      ram_address <= read_word;
    end else if (pick) begin
      ram_address <= pick_word;
    end else begin
      ram_address <= dump_word;
    end
  end

  shg_bank_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (sum_data),
    .read_data  (ram_read_data)
  );

  // read stage
  logic read_load;
  logic read_clk;

  assign read_load = read_cycle & ram_enable & ~ram_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_dump <= 1'b0;
    end else if (read_cycle) begin
      read_valid <= read_load;
      read_dump <= read_load & ~leaving;
    end
  end

  shg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_address;
    read_counts <= leaving_counts;
  end

  // read data, captured at the odd edge after the read
  logic capture_clk;

  shg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (~read_cycle & read_valid),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= ram_read_data;
  end

  // sums and overflow mask, at the even edge before the write
  logic [63:0] sums;
  logic sum_load;
  logic sum_clk;

  for (genvar c = 0; c < 8; c++) begin : g_sum
    assign {sum_mask[c], sums[8 * c +: 8]} = {1'b0, capture_data[8 * c +: 8]} + {5'b0, read_counts[4 * c +: 4]};
  end

  assign sum_load = init_active | (read_cycle & read_valid);

  shg_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  // initialization and the dump write zero
  always_ff @(posedge sum_clk) begin
    if (init_active | read_dump) begin
      sum_data <= '0;
    end else begin
      sum_data <= sums;
    end
  end

  // residual records
  // Counters 0 to 3 leave in the read cycle after the capture and counters 4
  // to 7 in the write cycle after that, both straight from the capture flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_dump <= 1'b0;
    end else begin
      sum_dump <= read_cycle & read_valid & read_dump;
    end
  end

  assign dump_record_valid = (read_cycle & read_valid & read_dump) | sum_dump;
  assign dump_record = sum_dump ? capture_data[63:32] : capture_data[31:0];

  assign idle = buffer_empty & ~read_valid & ~ram_enable & ~carry_valid;

  // checks
  no_read_while_writing: assert property (@(posedge clk) disable iff (!rst_n) !(pick & dump_read));
  dump_in_write_cycle: assert property (@(posedge clk) disable iff (!rst_n) dump_read |-> ~read_cycle);

endmodule
