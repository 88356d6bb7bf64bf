module shg_input_fifo
  import shg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [1:0]                  inc_valid,
  input  logic [13:0]                 inc_lane0,
  input  logic [13:0]                 inc_lane1,
  input  logic                        init_done,
  input  logic [1:0]                  lane_accept,
  output logic [BANKS-1:0][1:0]       copy_pending,
  output logic [BANKS-1:0][1:0][13:0] copy_data,
  output logic                        room,
  output logic                        empty
);

  // Rows that can still arrive when room is high at edge e-1 and low at e,
  // beyond the state that set it at e-1: the beats taken at edges e-1 to e+2
  // (room flop, spine register, evt_ready flop), two in the skid and four in
  // S1 to S4. Room stays high only while these fit beside the held rows, the
  // input register's row among them. The head register holds one row beside
  // the INPUT_ROWS of the body.
  localparam int ROUND_TRIP_ROWS = 10;
  localparam int BODY_ROWS = INPUT_ROWS;
  localparam int HELD_ROWS = BODY_ROWS + 1;
  localparam int POINTER_BITS = $clog2(BODY_ROWS);
  localparam int COUNT_BITS = $clog2(HELD_ROWS + 1);

  // input register (S5)
  // The banks' lane muxes read their own copy of it, so that the start of the
  // compare loop drives four loads instead of every body row as well.
  logic [1:0] in_valid;
  logic [1:0][13:0] in_data;
  logic [1:0] compare_valid;
  logic [1:0][13:0] compare_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
      compare_valid <= 2'b00;
    end else begin
      in_valid <= inc_valid;
      compare_valid <= inc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {inc_lane1, inc_lane0};
    compare_data <= {inc_lane1, inc_lane0};
  end

  // head row and body
  logic [1:0] head_pending;
  logic [1:0][13:0] head_data;
  logic head_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] body_count;
  logic body_empty;
  logic [1:0] body_pending;
  logic [1:0][13:0] body_data;

  assign head_valid = |head_pending;
  assign body_empty = body_count == '0;

  // the input row is taken straight when nothing older waits
  logic [1:0] lane_pending;

  assign lane_pending = head_valid ? head_pending : in_valid;

  logic [1:0] remaining;
  logic finished;
  logic in_any;
  logic push;
  logic pop;
  logic head_load;

  assign remaining = lane_pending & ~lane_accept;
  assign finished = remaining == 2'b00;
  assign in_any = |in_valid;

  // moves chosen late by finished alone
  logic push_when_finished;
  logic push_when_waiting;
  logic pop_when_finished;

  assign push_when_finished = head_valid & in_any & ~body_empty;
  assign push_when_waiting = head_valid & in_any;
  assign pop_when_finished = head_valid & ~body_empty;
  assign push = finished ? push_when_finished : push_when_waiting;
  assign pop = finished & pop_when_finished;
  assign head_load = head_valid ? finished : ~finished;

  // accepted lanes are cleared, so a retried row never counts one twice
  logic [1:0] head_pending_next;

  assign head_pending_next = (head_valid & finished) ? (body_empty ? in_valid : body_pending) : remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pending <= 2'b00;
    end else begin
      head_pending <= head_pending_next;
    end
  end

  // Each bank compares against its own copy of the lane mux, with its own
  // select flop, because one shared select and mux output drive every
  // comparator of the four banks and set the critical path.
  logic [BANKS-1:0] copy_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_select <= '0;
    end else begin
      copy_select <= {BANKS{|head_pending_next}};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_copy
    assign copy_pending[bank] = copy_select[bank] ? head_pending : compare_valid;
    assign copy_data[bank] = copy_select[bank] ? head_data : compare_data;
  end

  logic head_clk;

  shg_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_valid & ~body_empty) begin
      head_data <= body_data;
    end else begin
      head_data <= in_data;
    end
  end

  // body rows
  logic [BODY_ROWS-1:0][1:0] row_pending;
  logic [BODY_ROWS-1:0][1:0][13:0] row_data;

  for (genvar row = 0; row < BODY_ROWS; row++) begin : g_row
    logic row_clk;
    logic [1:0] stored_pending;
    logic [1:0][13:0] stored_data;

    shg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(row))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_pending <= in_valid;
      stored_data <= in_data;
    end

    assign row_pending[row] = stored_pending;
    assign row_data[row] = stored_data;
  end

  assign body_pending = row_pending[read_pointer];
  assign body_data = row_data[read_pointer];

  // next pointers and count from the flops, selected by finished
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0] count_when_finished;
  logic [COUNT_BITS-1:0] count_when_waiting;

  assign write_pointer_next = (write_pointer == POINTER_BITS'(BODY_ROWS - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == POINTER_BITS'(BODY_ROWS - 1)) ? '0 : read_pointer + 1'b1;
  assign count_when_finished = body_count + COUNT_BITS'(push_when_finished) - COUNT_BITS'(pop_when_finished);
  assign count_when_waiting = body_count + COUNT_BITS'(push_when_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      body_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      body_count <= finished ? count_when_finished : count_when_waiting;
    end
  end

  // room
  logic [COUNT_BITS-1:0] held;

  assign held = body_count + COUNT_BITS'(head_valid) + COUNT_BITS'(in_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= init_done & (held <= COUNT_BITS'(HELD_ROWS - ROUND_TRIP_ROWS));
    end
  end

  assign empty = ~head_valid & ~in_any;

  // checks
  body_never_full: assert property (@(posedge clk) disable iff (!rst_n) push |-> (body_count < COUNT_BITS'(BODY_ROWS)) | pop);
  body_behind_head: assert property (@(posedge clk) disable iff (!rst_n) ~body_empty |-> head_valid);
  copies_agree: assert property (@(posedge clk) disable iff (!rst_n) copy_select == {BANKS{head_valid}});
  accept_pending: assert property (@(posedge clk) disable iff (!rst_n) (lane_accept & ~lane_pending) == 2'b00);

endmodule
