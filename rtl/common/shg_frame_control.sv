module shg_frame_control
  import shg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_ready,
  input  logic [3:0]       init_done,
  input  logic             marker_valid,
  input  logic [15:0]      marker_frame,
  input  logic [1:0]       quarter,
  input  logic             pipeline_busy,
  output logic             run,
  output logic             drain_req,
  input  logic [3:0]       drain_ack,
  output logic [3:0]       dump_req,
  input  logic [3:0]       dump_done,
  input  logic             path_empty,
  output logic             record_valid,
  output logic [31:0]      record_data,
  output logic             record_header,
  input  logic             record_taken,
  output logic             residual_phase,
  input  logic             stop,
  input  logic             header_written,
  output logic             cut,
  input  logic [3:0][47:0] counts,
  output logic             count_clear
);

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_RUN,
    STATE_FLUSH,
    STATE_DRAIN,
    STATE_SETTLE,
    STATE_EMPTY,
    STATE_HEADER,
    STATE_DUMP,
    STATE_TRAILER,
    STATE_FINISH
  } state_t;

  state_t state;
  logic [15:0] frame;
  logic [3:0] ack_seen;
  logic dumping;
  logic [1:0] partition;
  logic [2:0] trailer_index;
  logic header_done;

  assign run = state == STATE_RUN;

  // records of the controller itself
  logic [47:0] trailer_count;
  logic [23:0] trailer_half;

  assign trailer_count = counts[trailer_index[2:1]];
  assign trailer_half = trailer_index[0] ? trailer_count[47:24] : trailer_count[23:0];

  assign record_valid = (state == STATE_HEADER) | (state == STATE_TRAILER);
  assign record_header = state == STATE_HEADER;
  assign record_data = (state == STATE_HEADER) ? {TAG_HEADER, 11'd0, quarter, frame} : {TAG_TRAILER, trailer_index, 2'b00, trailer_half};

  // counts start again at the edge where the stream is let go
  assign count_clear = (state == STATE_FINISH) & path_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      frame <= 16'd0;
      ack_seen <= 4'b0000;
      dumping <= 1'b0;
      partition <= 2'd0;
      trailer_index <= 3'd0;
      residual_phase <= 1'b0;
      drain_req <= 1'b0;
      dump_req <= 4'b0000;
    end else begin
      drain_req <= 1'b0;
      dump_req <= 4'b0000;

      unique case (state)
        STATE_INIT: begin
          if (table_ready && (&init_done)) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (marker_valid) begin
            frame <= marker_frame;
            state <= STATE_FLUSH;
          end
        end

        // S1 to S4 empty before the request
        STATE_FLUSH: begin
          if (!pipeline_busy) begin
            drain_req <= 1'b1;
            ack_seen <= 4'b0000;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          ack_seen <= ack_seen | drain_ack;
          if (&(ack_seen | drain_ack)) begin
            state <= STATE_SETTLE;
          end
        end

        // a record sent beside its answer reaches the fifo one edge later
        STATE_SETTLE: begin
          state <= STATE_EMPTY;
        end

        STATE_EMPTY: begin
          if (path_empty) begin
            if (!dumping) begin
              state <= STATE_HEADER;
            end else if (partition == 2'd3) begin
              residual_phase <= 1'b0;
              trailer_index <= 3'd0;
              state <= STATE_TRAILER;
            end else begin
              partition <= partition + 2'd1;
              dump_req[partition + 2'd1] <= 1'b1;
              state <= STATE_DUMP;
            end
          end
        end

        STATE_HEADER: begin
          if (record_taken) begin
            residual_phase <= 1'b1;
            dumping <= 1'b1;
            partition <= 2'd0;
            dump_req[0] <= 1'b1;
            state <= STATE_DUMP;
          end
        end

        STATE_DUMP: begin
          if (dump_done[partition]) begin
            state <= STATE_SETTLE;
          end
        end

        STATE_TRAILER: begin
          if (record_taken) begin
            trailer_index <= trailer_index + 3'd1;
            if (trailer_index == 3'd7) begin
              state <= STATE_FINISH;
            end
          end
        end

        STATE_FINISH: begin
          if (path_empty) begin
            dumping <= 1'b0;
            state <= STATE_RUN;
          end
        end

        default: begin
          state <= STATE_INIT;
        end
      endcase
    end
  end

  // a stop between the header and the end of the trailer cuts the dump,
  // because the readout side has lost its place among the residuals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_done <= 1'b0;
      cut <= 1'b0;
    end else if (count_clear) begin
      header_done <= 1'b0;
      cut <= 1'b0;
    end else begin
      header_done <= header_done | header_written;
      cut <= cut | (header_done & stop);
    end
  end

endmodule
