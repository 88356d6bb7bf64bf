module shg_rdo_pack
  import shg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        fetch_valid,
  input  logic [31:0] fetch_data,
  input  logic        available,
  output logic        read,
  input  logic        space,
  output logic        push,
  output logic [63:0] beat
);

  localparam int RESIDUAL_RECORDS = 2 * RESIDUAL_BEATS;

  logic [1:0] held;
  logic [31:0] slot_data [3];
  logic [2:0] slot_residual;
  logic [14:0] residual_left;

  // residuals carry no tag and are known by their place after the header
  logic arrive_residual;
  logic arrive_header;

  assign arrive_residual = residual_left != 15'd0;
  assign arrive_header = ~arrive_residual & (fetch_data[31:29] == TAG_HEADER);

  // pairing
  logic pair;
  logic single;
  logic [1:0] consumed;

  // a tagged record takes a null only when nothing else is on its way
  assign pair = (held >= 2'd2) & (slot_residual[0] | ~slot_residual[1]);
  assign single = ~slot_residual[0] & (((held >= 2'd2) & slot_residual[1]) | ((held == 2'd1) & ~fetch_valid & ~available));
  assign push = space & (pair | single);
  assign consumed = push ? (pair ? 2'd2 : 2'd1) : 2'd0;
  assign beat = {pair ? slot_data[1] : {TAG_NULL, 29'd0}, slot_data[0]};

  // one more read only while every record on its way has a slot
  logic [1:0] kept;

  assign kept = held - consumed;
  assign read = ({1'b0, kept} + {2'd0, fetch_valid}) <= 3'd2;

  // slots
  logic [31:0] next_data [3];
  logic [2:0] next_residual;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      next_data[slot] = slot_data[slot];
      next_residual[slot] = slot_residual[slot];
    end
    if (consumed == 2'd1) begin
      next_data[0] = slot_data[1];
      next_data[1] = slot_data[2];
      next_residual[0] = slot_residual[1];
      next_residual[1] = slot_residual[2];
    end else if (consumed == 2'd2) begin
      next_data[0] = slot_data[2];
      next_residual[0] = slot_residual[2];
    end
    if (fetch_valid) begin
      next_data[kept] = fetch_data;
      next_residual[kept] = arrive_residual;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
      slot_residual <= 3'b000;
      residual_left <= 15'd0;
    end else if (stop) begin
      held <= 2'd0;
      slot_residual <= 3'b000;
      residual_left <= 15'd0;
    end else begin
      held <= kept + {1'b0, fetch_valid};
      slot_residual <= next_residual;
      if (fetch_valid) begin
        if (arrive_residual) begin
          residual_left <= residual_left - 15'd1;
        end else if (arrive_header) begin
          residual_left <= 15'(RESIDUAL_RECORDS);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_data[slot] <= next_data[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push && slot_residual[0]) begin
      residual_pair: assert (pair && slot_residual[1]);
    end
    if (rst_n && fetch_valid) begin
      slot_free: assert (kept < 2'd3);
    end
  end

endmodule
