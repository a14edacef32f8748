module slope_datapath
  import rbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 slot_issue,
  input  logic [1:0]           slot_group,
  input  logic [SLOT_BITS-1:0] slot_number,
  input  logic                 slot_load,
  input  logic                 zone_issue,
  input  logic [63:0]          geometry_data,
  input  logic [63:0]          zone_data,

  output logic [GROUPS-1:0]    upd_valid,
  output logic [SLOT_BITS-1:0] upd_slot,
  output logic                 upd_load,
  output logic [21:0]          upd_delay,
  output logic [15:0]          upd_slope
);

  // Stage 0 is the cycle in which a slot's address is at the geometry table. The word reaches the
  // table's read data register in stage 2, and the update leaves the output register after stage 5.
  localparam int STAGES = 6;

  logic [STAGES-1:0]    slot_valid;
  logic [1:0]           slot_group_stage  [STAGES];
  logic [SLOT_BITS-1:0] slot_number_stage [STAGES];
  logic [STAGES-1:0]    slot_load_stage;
  logic [2:0]           zone_stage;

  logic [15:0]        coefficient_a;
  logic signed [15:0] coefficient_x;
  logic signed [15:0] coefficient_y;
  logic signed [15:0] coefficient_r;

  logic signed [13:0] geometry [3];
  logic signed [15:0] coefficient [3];
  logic signed [21:0] high [3];
  logic signed [21:0] low [3];
  logic [15:0]        base_stage3;
  logic signed [31:0] term_x;
  logic signed [29:0] term_y;
  logic signed [29:0] term_r;
  logic signed [31:0] sum;
  logic signed [17:0] total;
  logic [21:0]        delay_stage3;
  logic [21:0]        delay_stage4;
  logic [21:0]        delay_stage5;

  // slot tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid <= '0;
      zone_stage <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-2:0], slot_issue};
      zone_stage <= {zone_stage[1:0], zone_issue};
    end

  always_ff @(posedge clk) begin
    slot_group_stage[0] <= slot_group;
    slot_number_stage[0] <= slot_number;
    slot_load_stage[0] <= slot_load;
    for (int stage = 1; stage < STAGES; stage++) begin
      slot_group_stage[stage] <= slot_group_stage[stage-1];
      slot_number_stage[stage] <= slot_number_stage[stage-1];
      slot_load_stage[stage] <= slot_load_stage[stage-1];
    end
  end

  // zone coefficients, held for the zone
  // They are loaded while the last slots of the zone before are still in stages 3 to 5, so only
  // stage 2 reads them.
  always_ff @(posedge clk)
    if (zone_stage[2]) begin
      coefficient_a <= zone_data[63:48];
      coefficient_x <= zone_data[47:32];
      coefficient_y <= zone_data[31:16];
      coefficient_r <= zone_data[15:0];
    end

  // stage 2: partial products, split at the coefficient's bytes
  assign geometry[0] = geometry_data[41:28];
  assign geometry[1] = geometry_data[27:14];
  assign geometry[2] = geometry_data[13:0];
  assign coefficient[0] = coefficient_x;
  assign coefficient[1] = coefficient_y;
  assign coefficient[2] = coefficient_r;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      high[axis] <= geometry[axis] * $signed(coefficient[axis][15:8]);
      low[axis] <= geometry[axis] * $signed({1'b0, coefficient[axis][7:0]});
    end
    base_stage3 <= coefficient_a;
    delay_stage3 <= geometry_data[63:42];
  end

  // stage 3: products, the base slope and the rounding constant added to the first
  always_ff @(posedge clk) begin
    term_x <= (32'(high[0]) <<< 8) + 32'(low[0]) + $signed({2'b00, base_stage3, 14'h2000});
    term_y <= (30'(high[1]) <<< 8) + 30'(low[1]);
    term_r <= (30'(high[2]) <<< 8) + 30'(low[2]);
    delay_stage4 <= delay_stage3;
  end

  // stage 4: sum
  assign sum = term_x + 32'(term_y) + 32'(term_r);

  always_ff @(posedge clk) begin
    total <= 18'(sum >>> 14);
    delay_stage5 <= delay_stage4;
  end

  // stage 5: saturation
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) upd_valid <= '0;
    else
      for (int group = 0; group < GROUPS; group++)
        upd_valid[group] <= slot_valid[STAGES-1] && slot_group_stage[STAGES-1] == 2'(group);

  always_ff @(posedge clk) begin
    upd_slot <= slot_number_stage[STAGES-1];
    upd_load <= slot_load_stage[STAGES-1];
    upd_delay <= delay_stage5;
    if (total < 0) upd_slope <= '0;
    else if (total > 18'sd65535) upd_slope <= 16'hffff;
    else upd_slope <= total[15:0];
  end

endmodule
