module shg_evt_input
  import shg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [1:0]  evt_keep,
  input  logic [63:0] evt_data,
  input  logic        run,
  input  logic        room,
  input  logic        pipeline_busy,
  output logic [1:0]  lane_event,
  output logic [47:0] lane_fields,
  output logic        config_valid,
  output logic [1:0]  config_target,
  output logic [3:0]  config_index,
  output logic [7:0]  config_address,
  output logic [7:0]  config_entry,
  output logic        marker_valid,
  output logic [15:0] marker_frame,
  output logic [1:0]  lane_unknown
);

  logic load;
  logic pop;
  logic head_valid;
  logic tail_valid;
  logic [1:0] head_keep;
  logic [63:0] head_data;
  logic [1:0] tail_keep;
  logic [3:0] tail_kinds;
  logic [1:0] done;

  assign load = evt_valid & evt_ready;

  shg_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .load       (load),
    .load_keep  (evt_keep),
    .load_data  (evt_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_keep  (head_keep),
    .head_data  (head_data),
    .tail_valid (tail_valid),
    .tail_keep  (tail_keep),
    .tail_kinds (tail_kinds)
  );

  // lane decode
  logic [1:0] pending;
  logic [1:0] plain;
  logic [1:0] is_config;
  logic [1:0] is_marker;
  logic [1:0] config_free;
  logic [1:0] config_unknown;
  logic [1:0] tail_holds;
  logic [1:0] issue;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] kind;
    logic [1:0] target;
    logic [1:0] tail_kind;

    assign kind = head_data[32 * lane + 30 +: 2];
    assign target = head_data[32 * lane + 28 +: 2];
    assign tail_kind = tail_kinds[2 * lane +: 2];

    assign pending[lane] = head_valid & head_keep[lane] & ~done[lane];
    assign plain[lane] = (kind == KIND_EVENT) | (kind == KIND_UNKNOWN);
    assign is_config[lane] = kind == KIND_CONFIG;
    assign is_marker[lane] = kind == KIND_MARKER;
    assign config_unknown[lane] = target[1] | ((target == 2'b01) & (head_data[32 * lane + 24 +: 4] != 4'd0));

    // a quarter write waits until S1 to S3 are empty
    assign config_free[lane] = (target != 2'b01) | ~pipeline_busy;

    assign tail_holds[lane] = tail_valid & tail_keep[lane] & ((tail_kind == KIND_CONFIG) | (tail_kind == KIND_MARKER));

    assign lane_event[lane] = issue[lane] & (kind == KIND_EVENT);
    assign lane_unknown[lane] = issue[lane] & ((kind == KIND_UNKNOWN) | (is_config[lane] & config_unknown[lane]));
  end

  // split at markers and configuration words
  logic [1:0] ready_alone;

  assign ready_alone = plain | is_marker | (is_config & config_free);

  assign issue[0] = run & pending[0] & ready_alone[0];
  assign issue[1] = run & pending[1] & (pending[0] ? (issue[0] & plain[0] & (plain[1] | is_marker[1])) : ready_alone[1]);

  assign pop = head_valid & (~pending[0] | issue[0]) & (~pending[1] | issue[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 2'b00;
    end else if (pop) begin
      done <= 2'b00;
    end else begin
      done <= done | issue;
    end
  end

  assign lane_fields = {head_data[55:32], head_data[23:0]};

  // configuration words and markers issue alone or last
  assign config_valid = |(issue & is_config);
  assign config_target = pending[0] ? head_data[29:28] : head_data[61:60];
  assign config_index = pending[0] ? head_data[27:24] : head_data[59:56];
  assign config_address = pending[0] ? head_data[23:16] : head_data[55:48];
  assign config_entry = pending[0] ? head_data[7:0] : head_data[39:32];
  assign marker_valid = |(issue & is_marker);
  assign marker_frame = (issue[0] & is_marker[0]) ? head_data[15:0] : head_data[47:32];

  // ready flop
  logic hold;
  logic [2:0] occupancy;
  logic ready_next;

  assign hold = |(pending & (is_config | is_marker)) | |tail_holds;
  assign occupancy = {2'b00, head_valid} + {2'b00, tail_valid} + {2'b00, evt_ready};

  // a beat is assumed at every edge where ready is high, which keeps the
  // skid at two beats
  assign ready_next = run & room & ~hold & (occupancy <= {2'b00, pop} + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ready_next;
    end
  end

endmodule
