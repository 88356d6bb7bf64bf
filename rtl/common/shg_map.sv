module shg_map
  import shg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lookup,
  input  logic [23:0] fields,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_data,
  input  logic [1:0]  quarter,
  output logic        busy,
  output logic        counted,
  output logic        rejected,
  output logic        foreign,
  output logic [1:0]  partition,
  output logic [13:0] index
);

  // event fields
  logic [7:0] crystal_a;
  logic [7:0] crystal_b;
  logic [3:0] ring_a;
  logic [3:0] ring_b;

  assign crystal_a = fields[7:0];
  assign ring_a = fields[11:8];
  assign crystal_b = fields[19:12];
  assign ring_b = fields[23:20];

  // geometric order ahead of the table address
  logic [8:0] sum;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic low_sum;
  logic swap;
  logic [7:0] distance;
  logic crystal_bad;
  logic [7:0] lookup_address;

  assign sum = {1'b0, crystal_a} + {1'b0, crystal_b};
  assign a_minus_b = {1'b0, crystal_a} - {1'b0, crystal_b};
  assign b_minus_a = {1'b0, crystal_b} - {1'b0, crystal_a};
  assign low_sum = sum < 9'(CRYSTALS);
  assign swap = low_sum ? b_minus_a[8] : a_minus_b[8];
  assign distance = a_minus_b[8] ? b_minus_a[7:0] : a_minus_b[7:0];
  assign crystal_bad = (crystal_a >= 8'(CRYSTALS)) | (crystal_b >= 8'(CRYSTALS));
  assign lookup_address = swap ? {ring_b, ring_a} : {ring_a, ring_b};

  // ring-pair table
  // the upper byte of a table word is written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] entry;
  // verilator lint_on UNUSEDSIGNAL

  shg_table_ram u_table (
    .clk        (clk),
    .enable     (lookup | table_write),
    .write      (table_write),
    .address    (table_write ? table_address : lookup_address),
    .write_data (table_data),
    .read_data  (entry)
  );

  // S1
  logic s1_valid;
  logic [6:0] s1_angle_pair;
  logic [7:0] s1_distance;
  logic s1_crystal_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      s1_angle_pair <= sum[8:2];
      s1_distance <= distance;
      s1_crystal_bad <= crystal_bad;
    end
  end

  // angle and radial bin
  logic s1_low_sum;
  logic [3:0] sector;
  logic [1:0] remainder;
  logic [8:0] offset;
  logic radial_bad;

  assign s1_low_sum = s1_angle_pair < 7'(CRYSTALS / 4);

  // angle / 3 and angle % 3 follow from sum / 4 alone, because the view
  // wraps at 192 = 4 * 48 and 48 is a multiple of 3
  localparam int ANGLES_PER_PARTITION = ANGLES_PER_QUARTER / PARTITIONS;
  localparam int SECTORS = CRYSTALS / 2 / ANGLES_PER_PARTITION;

  always_comb begin
    sector = 4'd0;
    remainder = 2'd0;
    for (int step = 0; step < SECTORS; step++) begin
      for (int part = 0; part < ANGLES_PER_PARTITION; part++) begin
        if (s1_angle_pair == 7'(ANGLES_PER_PARTITION * step + part)) begin
          sector = 4'(step);
          remainder = 2'(part);
        end
      end
    end
  end

  assign offset = s1_low_sum ? (9'd128 - {1'b0, s1_distance}) : ({1'b0, s1_distance} - 9'd64);
  assign radial_bad = offset[8:6] != 3'd0;

  // S2
  logic s2_valid;
  logic [7:0] s2_entry;
  logic [3:0] s2_sector;
  logic [1:0] s2_remainder;
  logic [5:0] s2_radial;
  logic s2_geometry_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_entry <= entry[7:0];
      s2_sector <= sector;
      s2_remainder <= remainder;
      s2_radial <= offset[5:0];
      s2_geometry_bad <= s1_crystal_bad | radial_bad;
    end
  end

  // plane, ownership and local index
  logic plane_bad;
  logic reject;
  logic own;
  logic [7:0] word_pair;
  logic [13:0] local_index;

  assign plane_bad = ~s2_entry[7] | (s2_entry[6:0] >= 7'(PLANES));
  assign reject = s2_geometry_bad | plane_bad;
  assign own = s2_sector[3:2] == quarter;
  assign word_pair = {1'b0, s2_entry[6:0]} + {s2_entry[6:0], 1'b0} + {6'd0, s2_remainder};
  assign local_index = {word_pair, s2_radial[5], s2_radial[1:0], s2_radial[4:2]};

  // S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      rejected <= 1'b0;
      foreign <= 1'b0;
    end else begin
      counted <= s2_valid & ~reject & own;
      rejected <= s2_valid & reject;
      foreign <= s2_valid & ~reject & ~own;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      partition <= s2_sector[1:0];
      index <= local_index;
    end
  end

  assign busy = s1_valid | s2_valid | counted | rejected | foreign;

endmodule
