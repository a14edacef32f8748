module rbf_lanes
  import rbf_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [12*LANES_PER_GROUP-1:0] lane_in_data,
  input  logic [LANES_PER_GROUP-1:0]    lane_in_valid,
  input  logic                          frame_in,
  output logic [16*LANES_PER_GROUP-1:0] lane_out_data,
  output logic [LANES_PER_GROUP-1:0]    lane_out_valid,
  input  logic                          upd_valid,
  input  logic [SLOT_BITS-1:0]          upd_slot,
  input  logic                          upd_load,
  input  logic [21:0]                   upd_delay,
  input  logic [15:0]                   upd_slope,
  input  logic                          zone_tick,
  input  logic [LANES_PER_GROUP-1:0]    cfg_lane_en,
  input  logic [9*LANES_PER_GROUP-1:0]  cfg_skew,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  localparam logic [21:0] DELAY_MIN = {6'd1, 16'd0};
  localparam logic [21:0] DELAY_MAX = {6'd40, 16'd0};

  logic clk_shared;
  logic rst_n;

  // the chains are stitched after placement
  logic unused_scan;

  logic [LANES_PER_GROUP-1:0][11:0] in_data_q;
  logic [LANES_PER_GROUP-1:0]       in_valid_q;
  logic                             frame_q;
  logic                             zone_tick_q;
  logic [LANES_PER_GROUP-1:0]       lane_enable_q;
  logic [LANES_PER_GROUP-1:0][8:0]  skew_q;
  logic                             upd_valid_q;
  logic [SLOT_BITS-1:0]             upd_slot_q;
  logic                             upd_load_q;
  logic [21:0]                      upd_delay_q;
  logic [15:0]                      upd_slope_q;
  logic [LANES_PER_GROUP-1:0][15:0] out_data_q;
  logic [LANES_PER_GROUP-1:0]       out_valid_q;

  logic [3:0] phase;
  logic       frame_start;
  logic       realign;
  logic       unused_locked;
  logic       unused_misplaced;

  logic [SLOTS_PER_LANE-1:0] expected_q;
  logic       ring_write_enable_q;
  logic [5:0] frame_index_q;
  logic [5:0] frame_index;
  logic       realign_frame_q;
  logic       zone_frame_q;
  logic [5:0] fill_count_q;
  logic [5:0] fill_count;
  frame_context_t frame;

  logic [21:0] start_delay;
  slot_update_t [LANES_PER_GROUP-1:0] update;

  logic [LANES_PER_GROUP-1:0][15:0] lane_sample;
  logic [LANES_PER_GROUP-1:0]       lane_sample_valid;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 2'b00;

  clock_gate u_gate_shared (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (clk_shared)
  );

  reset_sync u_reset_sync (
    .clk       (clk_shared),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // input port registers
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
      in_valid_q <= '0;
      frame_q <= 1'b0;
      zone_tick_q <= 1'b0;
      lane_enable_q <= '0;
      skew_q <= '0;
      upd_valid_q <= 1'b0;
      upd_slot_q <= '0;
      upd_load_q <= 1'b0;
      upd_delay_q <= '0;
      upd_slope_q <= '0;
    end else begin
      in_data_q <= lane_in_data;
      in_valid_q <= lane_in_valid;
      frame_q <= frame_in;
      zone_tick_q <= zone_tick;
      lane_enable_q <= cfg_lane_en;
      skew_q <= cfg_skew;
      upd_valid_q <= upd_valid;
      upd_slot_q <= upd_slot;
      upd_load_q <= upd_load;
      upd_delay_q <= upd_delay;
      upd_slope_q <= upd_slope;
    end
  end

  // frame flywheel
  frame_counter u_frame (
    .clk         (clk_shared),
    .rst_n       (rst_n),
    .marker      (frame_q),
    .phase       (phase),
    .frame_start (frame_start),
    .realign     (realign),
    .locked      (unused_locked),
    .misplaced   (unused_misplaced)
  );

  // frame count modulo the ring, zone frame and ring fill
  always_comb begin
    frame_index = frame_index_q;
    if (frame_start) begin
      frame_index = frame_index_q == 6'(RING_WORDS - 1) ? 6'd0 : frame_index_q + 6'd1;
    end
  end

  always_comb begin
    fill_count = fill_count_q;
    if (realign) begin
      fill_count = 6'd0;
    end else if (frame_start && fill_count_q != 6'(READY_FRAMES)) begin
      fill_count = fill_count_q + 6'd1;
    end
  end

  assign frame.phase = phase;
  assign frame.expected = expected_q;
  assign frame.start = frame_start;
  assign frame.realign = realign;
  assign frame.realign_frame = realign || (realign_frame_q && !frame_start);
  assign frame.zone_take = frame_start && zone_tick_q;
  assign frame.zone_frame = frame_start ? zone_tick_q : zone_frame_q;
  assign frame.ready = fill_count == 6'(READY_FRAMES);
  assign frame.index = frame_index;

  // the phase of the next cycle without a realignment, decoded ahead so that the slot select of
  // the step does not wait for the marker logic
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      expected_q <= 12'd1;
    end else begin
      expected_q <= phase == 4'd11 ? 12'd1 : 12'd2 << phase;
    end
  end

  // the rings are written in every cycle from reset on
  // The write enable drives the rings' pins, so the reset clears it at a clock edge, never between two.
  always_ff @(posedge clk_shared) begin
    ring_write_enable_q <= rst_n;
  end

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      frame_index_q <= 6'd0;
      realign_frame_q <= 1'b0;
      zone_frame_q <= 1'b0;
      fill_count_q <= 6'd0;
    end else begin
      frame_index_q <= frame.index;
      realign_frame_q <= frame.realign_frame;
      zone_frame_q <= frame.zone_frame;
      fill_count_q <= fill_count;
    end
  end

  // updates
  always_comb begin
    start_delay = upd_delay_q;
    if (upd_delay_q[21:16] == 6'd0) begin
      start_delay = DELAY_MIN;
    end else if (upd_delay_q > DELAY_MAX) begin
      start_delay = DELAY_MAX;
    end
  end

  for (genvar l = 0; l < LANES_PER_GROUP; l++) begin : g_update
    localparam int FIRST = SLOTS_PER_LANE * l;
    logic [SLOT_BITS:0] offset;

    assign offset = {1'b0, upd_slot_q} - FIRST[SLOT_BITS:0];
    assign update[l].valid = upd_valid_q && !offset[SLOT_BITS] && offset < (SLOT_BITS+1)'(SLOTS_PER_LANE);
    assign update[l].slot = offset[3:0];
    assign update[l].load = upd_load_q;
    assign update[l].delay = start_delay;
    assign update[l].slope = upd_slope_q;
  end

  // lanes
  if (LANES_PER_GROUP > 0) begin : u_lane0
    logic        clk_lane;
    logic        gate_enable;
    logic [8:0]  write_address;
    logic [11:0] write_data;
    logic        read_enable;
    logic [8:0]  read_address;
    logic [15:0] read_data;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (clk_lane)
    );

    ring_ram u_ring (
      .clk           (clk_shared),
      .rst_n         (rst_n),
      .write_enable  (ring_write_enable_q),
      .write_address (write_address),
      .write_data    ({4'd0, write_data}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    rbf_lane u_logic (
      .clk_shared         (clk_shared),
      .clk_lane           (clk_lane),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .frame              (frame),
      .update             (update[0]),
      .in_data            (in_data_q[0]),
      .in_valid           (in_valid_q[0]),
      .skew               (skew_q[0]),
      .lane_enable        (lane_enable_q[0]),
      .gate_enable        (gate_enable),
      .ring_write_address (write_address),
      .ring_write_data    (write_data),
      .ring_read_enable   (read_enable),
      .ring_read_address  (read_address),
      .ring_read_data     (read_data),
      .out_sample         (lane_sample[0]),
      .out_valid          (lane_sample_valid[0])
    );
  end

  if (LANES_PER_GROUP > 1) begin : u_lane1
    logic        clk_lane;
    logic        gate_enable;
    logic [8:0]  write_address;
    logic [11:0] write_data;
    logic        read_enable;
    logic [8:0]  read_address;
    logic [15:0] read_data;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (clk_lane)
    );

    ring_ram u_ring (
      .clk           (clk_shared),
      .rst_n         (rst_n),
      .write_enable  (ring_write_enable_q),
      .write_address (write_address),
      .write_data    ({4'd0, write_data}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    rbf_lane u_logic (
      .clk_shared         (clk_shared),
      .clk_lane           (clk_lane),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .frame              (frame),
      .update             (update[1]),
      .in_data            (in_data_q[1]),
      .in_valid           (in_valid_q[1]),
      .skew               (skew_q[1]),
      .lane_enable        (lane_enable_q[1]),
      .gate_enable        (gate_enable),
      .ring_write_address (write_address),
      .ring_write_data    (write_data),
      .ring_read_enable   (read_enable),
      .ring_read_address  (read_address),
      .ring_read_data     (read_data),
      .out_sample         (lane_sample[1]),
      .out_valid          (lane_sample_valid[1])
    );
  end

  if (LANES_PER_GROUP > 2) begin : u_lane2
    logic        clk_lane;
    logic        gate_enable;
    logic [8:0]  write_address;
    logic [11:0] write_data;
    logic        read_enable;
    logic [8:0]  read_address;
    logic [15:0] read_data;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (gate_enable),
      .test_enable (test_mode),
      .gclk        (clk_lane)
    );

    ring_ram u_ring (
      .clk           (clk_shared),
      .rst_n         (rst_n),
      .write_enable  (ring_write_enable_q),
      .write_address (write_address),
      .write_data    ({4'd0, write_data}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    rbf_lane u_logic (
      .clk_shared         (clk_shared),
      .clk_lane           (clk_lane),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .frame              (frame),
      .update             (update[2]),
      .in_data            (in_data_q[2]),
      .in_valid           (in_valid_q[2]),
      .skew               (skew_q[2]),
      .lane_enable        (lane_enable_q[2]),
      .gate_enable        (gate_enable),
      .ring_write_address (write_address),
      .ring_write_data    (write_data),
      .ring_read_enable   (read_enable),
      .ring_read_address  (read_address),
      .ring_read_data     (read_data),
      .out_sample         (lane_sample[2]),
      .out_valid          (lane_sample_valid[2])
    );
  end

  // output port registers
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_valid_q <= '0;
    end else begin
      for (int l = 0; l < LANES_PER_GROUP; l++) begin
        out_data_q[l] <= lane_sample_valid[l] ? lane_sample[l] : 16'd0;
        out_valid_q[l] <= lane_sample_valid[l];
      end
    end
  end

  assign lane_out_data = out_data_q;
  assign lane_out_valid = out_valid_q;

endmodule
