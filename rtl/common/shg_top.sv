module shg_top
  import shg_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   evt_valid,
  output logic                   evt_ready,
  input  logic [1:0]             evt_keep,
  input  logic [63:0]            evt_data,
  input  logic                   clk_rdo,
  input  logic                   rst_rdo_n,
  output logic                   rdo_valid,
  input  logic                   rdo_ready,
  output logic [63:0]            rdo_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_RDO_CHAINS;

  // resets and queue stop
  // the assertions also sample the resets
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic rdo_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic core_stop;
  logic core_clear;
  logic rdo_stop;
  logic rdo_clear;

  shg_top_reset u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_rdo    (clk_rdo),
    .rst_rdo_n  (rst_rdo_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_stop  (core_stop),
    .core_clear (core_clear),
    .rdo_rst_n  (rdo_rst_n),
    .rdo_stop   (rdo_stop),
    .rdo_clear  (rdo_clear)
  );

  // partition signals
  logic [3:0] room;
  logic [3:0] init_done;
  logic [3:0] drain_ack;
  logic [3:0] dump_done;
  logic [3:0] dump_req;
  logic drain_req;
  logic [3:0] rec_valid;
  logic [3:0][31:0] rec_data;
  logic [3:0] rec_credit;
  logic [3:0][1:0] inc_valid;
  logic [3:0][13:0] inc_lane0;
  logic [3:0][13:0] inc_lane1;

  // spine registers
  logic [3:0] room_seen;
  logic [3:0] init_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room_seen <= 4'b0000;
      init_seen <= 4'b0000;
    end else begin
      room_seen <= room;
      init_seen <= init_done;
    end
  end

  // S0
  logic run;
  logic map_busy;
  logic [1:0] lane_event;
  logic [47:0] lane_fields;
  logic config_valid;
  logic [1:0] config_target;
  logic [3:0] config_index;
  logic [7:0] config_address;
  logic [7:0] config_entry;
  logic marker_valid;
  logic [15:0] marker_frame;
  logic [1:0] lane_unknown;

  shg_evt_input u_evt_input (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_keep       (evt_keep),
    .evt_data       (evt_data),
    .run            (run),
    .room           (&room_seen),
    .pipeline_busy  (map_busy),
    .lane_event     (lane_event),
    .lane_fields    (lane_fields),
    .config_valid   (config_valid),
    .config_target  (config_target),
    .config_index   (config_index),
    .config_address (config_address),
    .config_entry   (config_entry),
    .marker_valid   (marker_valid),
    .marker_frame   (marker_frame),
    .lane_unknown   (lane_unknown)
  );

  // configuration
  logic [1:0] quarter;
  logic table_write;
  logic [7:0] table_address;
  logic [15:0] table_data;
  logic table_ready;

  shg_config u_config (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .config_valid   (config_valid),
    .config_target  (config_target),
    .config_index   (config_index),
    .config_address (config_address),
    .config_entry   (config_entry),
    .quarter        (quarter),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_ready    (table_ready)
  );

  // S1 to S3, one table copy for each lane
  logic [1:0] lane_busy;
  logic [1:0] lane_counted;
  logic [1:0] lane_rejected;
  logic [1:0] lane_foreign;
  logic [1:0][1:0] lane_partition;
  logic [1:0][13:0] lane_index;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    shg_map u_map (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .lookup        (lane_event[lane]),
      .fields        (lane_fields[24 * lane +: 24]),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .quarter       (quarter),
      .busy          (lane_busy[lane]),
      .counted       (lane_counted[lane]),
      .rejected      (lane_rejected[lane]),
      .foreign       (lane_foreign[lane]),
      .partition     (lane_partition[lane]),
      .index         (lane_index[lane])
    );
  end

  assign map_busy = |lane_busy;

  // S4
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_transport
    shg_transport #(
      .PARTITION (2'(part))
    ) u_transport (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .lane_counted    (lane_counted),
      .lane0_partition (lane_partition[0]),
      .lane0_index     (lane_index[0]),
      .lane1_partition (lane_partition[1]),
      .lane1_index     (lane_index[1]),
      .inc_valid       (inc_valid[part]),
      .inc_lane0       (inc_lane0[part]),
      .inc_lane1       (inc_lane1[part])
    );
  end

  // frame counts
  logic count_clear;
  logic [3:0][47:0] counts;
  logic [3:0][1:0] count_increment;

  assign count_increment[0] = lane_counted;
  assign count_increment[1] = lane_rejected;
  assign count_increment[2] = lane_foreign;
  assign count_increment[3] = lane_unknown;

  for (genvar kind = 0; kind < 4; kind++) begin : g_count
    shg_frame_count u_count (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .increment (count_increment[kind]),
      .clear     (count_clear),
      .count     (counts[kind])
    );
  end

  // record fifos
  logic [3:0] fifo_pop;
  logic [3:0] fifo_not_empty;
  logic [3:0][31:0] fifo_data;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_record
    shg_record_fifo u_fifo (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .rec_valid  (rec_valid[part]),
      .rec_data   (rec_data[part]),
      .rec_credit (rec_credit[part]),
      .pop        (fifo_pop[part]),
      .not_empty  (fifo_not_empty[part]),
      .head_data  (fifo_data[part])
    );
  end

  // arbiter and frame controller
  logic control_valid;
  logic [31:0] control_data;
  logic control_header;
  logic control_taken;
  logic residual_phase;
  logic record_valid;
  logic [31:0] record_data;
  logic record_header;
  logic record_accept;
  logic header_written;
  logic cut;

  shg_record_arbiter u_arbiter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .control_valid  (control_valid),
    .control_data   (control_data),
    .control_header (control_header),
    .control_taken  (control_taken),
    .residual_phase (residual_phase),
    .out_accept     (record_accept),
    .out_valid      (record_valid),
    .out_data       (record_data),
    .out_header     (record_header)
  );

  shg_frame_control u_frame (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .table_ready    (table_ready),
    .init_done      (init_seen),
    .marker_valid   (marker_valid),
    .marker_frame   (marker_frame),
    .quarter        (quarter),
    .pipeline_busy  (map_busy | (|inc_valid)),
    .run            (run),
    .drain_req      (drain_req),
    .drain_ack      (drain_ack),
    .dump_req       (dump_req),
    .dump_done      (dump_done),
    .path_empty     (~(|fifo_not_empty) & ~record_valid),
    .record_valid   (control_valid),
    .record_data    (control_data),
    .record_header  (control_header),
    .record_taken   (control_taken),
    .residual_phase (residual_phase),
    .stop           (core_stop),
    .header_written (header_written),
    .cut            (cut),
    .counts         (counts),
    .count_clear    (count_clear)
  );

  // carry queue
  logic [8:0] write_gray;
  logic [8:0] read_gray;
  logic queue_write;
  logic [7:0] queue_write_address;
  logic [31:0] queue_write_data;
  logic queue_read;
  logic [7:0] queue_read_address;
  logic [31:0] queue_read_data;

  shg_queue_write u_queue_write (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .stop           (core_stop),
    .clear          (core_clear),
    .cut            (cut),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_header  (record_header),
    .record_accept  (record_accept),
    .header_written (header_written),
    .read_gray      (read_gray),
    .write_gray     (write_gray),
    .ram_write      (queue_write),
    .ram_address    (queue_write_address),
    .ram_data       (queue_write_data)
  );

  shg_queue_ram u_queue_ram (
    .write_clk     (clk_core),
    .write_enable  (queue_write),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_clk      (clk_rdo),
    .read_enable   (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data)
  );

  // readout
  logic pack_read;
  logic available;
  logic fetch_valid;
  logic space;
  logic push;
  logic [63:0] beat;

  shg_queue_read u_queue_read (
    .clk         (clk_rdo),
    .rst_n       (rdo_rst_n),
    .stop        (rdo_stop),
    .clear       (rdo_clear),
    .write_gray  (write_gray),
    .read_gray   (read_gray),
    .read        (pack_read),
    .available   (available),
    .ram_read    (queue_read),
    .ram_address (queue_read_address),
    .fetch_valid (fetch_valid)
  );

  shg_rdo_pack u_pack (
    .clk         (clk_rdo),
    .rst_n       (rdo_rst_n),
    .stop        (rdo_stop),
    .fetch_valid (fetch_valid),
    .fetch_data  (queue_read_data),
    .available   (available),
    .read        (pack_read),
    .space       (space),
    .push        (push),
    .beat        (beat)
  );

  shg_rdo_output u_output (
    .clk       (clk_rdo),
    .rst_n     (rdo_rst_n),
    .test_mode (test_mode),
    .stop      (rdo_stop),
    .push      (push),
    .push_beat (beat),
    .space     (space),
    .rdo_valid (rdo_valid),
    .rdo_ready (rdo_ready),
    .rdo_data  (rdo_data)
  );

  // partitions
  shg_partition u_partition0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 +: PARTITION_CHAINS]),
    .scan_out   (scan_out[0 +: PARTITION_CHAINS]),
    .inc_valid  (inc_valid[0]),
    .inc_lane0  (inc_lane0[0]),
    .inc_lane1  (inc_lane1[0]),
    .room       (room[0]),
    .drain_req  (drain_req),
    .drain_ack  (drain_ack[0]),
    .dump_req   (dump_req[0]),
    .dump_done  (dump_done[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_credit (rec_credit[0]),
    .init_done  (init_done[0])
  );

  shg_partition u_partition1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out   (scan_out[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .inc_valid  (inc_valid[1]),
    .inc_lane0  (inc_lane0[1]),
    .inc_lane1  (inc_lane1[1]),
    .room       (room[1]),
    .drain_req  (drain_req),
    .drain_ack  (drain_ack[1]),
    .dump_req   (dump_req[1]),
    .dump_done  (dump_done[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_credit (rec_credit[1]),
    .init_done  (init_done[1])
  );

  shg_partition u_partition2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out   (scan_out[2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .inc_valid  (inc_valid[2]),
    .inc_lane0  (inc_lane0[2]),
    .inc_lane1  (inc_lane1[2]),
    .room       (room[2]),
    .drain_req  (drain_req),
    .drain_ack  (drain_ack[2]),
    .dump_req   (dump_req[2]),
    .dump_done  (dump_done[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_credit (rec_credit[2]),
    .init_done  (init_done[2])
  );

  shg_partition u_partition3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out   (scan_out[3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .inc_valid  (inc_valid[3]),
    .inc_lane0  (inc_lane0[3]),
    .inc_lane1  (inc_lane1[3]),
    .room       (room[3]),
    .drain_req  (drain_req),
    .drain_ack  (drain_ack[3]),
    .dump_req   (dump_req[3]),
    .dump_done  (dump_done[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_credit (rec_credit[3]),
    .init_done  (init_done[3])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  // verilator lint_on UNUSEDSIGNAL

endmodule
