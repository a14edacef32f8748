module rbf_top
  import rbf_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic [12*LANES-1:0] in_data,
  input  logic [LANES-1:0]    in_valid,
  input  logic                in_frame,
  output logic [16*LANES-1:0] out_data,
  output logic [LANES-1:0]    out_valid,

  input  logic                clk_reg,
  input  logic                rst_reg_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [9:0]          scan_in,
  output logic [9:0]          scan_out
);

  localparam int GROUP_IN = 12 * LANES_PER_GROUP;
  localparam int GROUP_OUT = 16 * LANES_PER_GROUP;
  localparam int GROUP_SKEW = 9 * LANES_PER_GROUP;

  logic core_reset_n;
  logic reg_reset_n;
  logic core_reset_copy_n;
  logic lanes_reset_stage;
  logic lanes_reset_n;

  logic [12*LANES-1:0] lane_in_data;
  logic [LANES-1:0]    lane_in_valid;
  logic                frame;
  logic [16*LANES-1:0] lane_out_data;
  logic [LANES-1:0]    lane_out_valid;

  logic [3:0] unused_phase;
  logic       frame_start;
  logic       realign;
  logic       locked;
  logic       misplaced;

  logic        request;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  logic               enable;
  logic [9*LANES-1:0] skew;
  logic [3:0]         commit_set;
  logic [8:0]         commit_first;
  logic [9:0]         commit_count;
  logic [LANES-1:0]   commit_lanes;
  logic               pending;
  logic               take;
  logic               repeat_take;
  logic [15:0]        line_number;
  logic               running;
  logic               generator_idle;

  logic        table_request;
  logic        table_zone;
  logic        table_write;
  logic [8:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;

  logic                 zone_tick;
  logic [LANES-1:0]     lane_enable;
  logic [GROUPS-1:0]    upd_valid;
  logic [SLOT_BITS-1:0] upd_slot;
  logic                 upd_load;
  logic [21:0]          upd_delay;
  logic [15:0]          upd_slope;

  logic unused_scan_in;
  logic [7:0] scan_head;
  logic [7:0] scan_tail;
  logic [7:0] lanes_scan_out;

  // resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  reset_sync u_core_reset_copy (
    .clk       (clk_reg),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_copy_n)
  );

  // The partitions get the core reset through one more register, which each of them releases
  // again with its own synchronizer. In test mode the register is bypassed like the synchronizers,
  // so that a scan shift through it never clears a partition.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) lanes_reset_stage <= 1'b0;
    else lanes_reset_stage <= core_reset_n;

  assign lanes_reset_n = test_mode ? rst_core_n : lanes_reset_stage;

  // south edge registers
  south_io u_south (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_frame       (in_frame),
    .lane_in_data   (lane_in_data),
    .lane_in_valid  (lane_in_valid),
    .frame          (frame),
    .lane_out_data  (lane_out_data),
    .lane_out_valid (lane_out_valid),
    .out_data       (out_data),
    .out_valid      (out_valid)
  );

  frame_counter u_frame (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .marker      (frame),
    .phase       (unused_phase),
    .frame_start (frame_start),
    .realign     (realign),
    .locked      (locked),
    .misplaced   (misplaced)
  );

  // register port
  reg_side u_reg_side (
    .clk             (clk_reg),
    .rst_n           (reg_reset_n),
    .core_reset_n    (core_reset_copy_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  reg_core u_reg_core (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .request          (request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .ack              (core_ack),
    .read_data        (core_read_data),
    .enable           (enable),
    .skew             (skew),
    .commit_set       (commit_set),
    .commit_first     (commit_first),
    .commit_count     (commit_count),
    .commit_lanes     (commit_lanes),
    .pending          (pending),
    .take             (take),
    .repeat_take      (repeat_take),
    .line_number      (line_number),
    .realign          (realign),
    .locked           (locked),
    .misplaced        (misplaced),
    .running          (running),
    .generator_idle   (generator_idle),
    .table_request    (table_request),
    .table_zone       (table_zone),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // refocus generator
  refocus_gen u_gen (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .frame_start      (frame_start),
    .realign          (realign),
    .locked           (locked),
    .enable           (enable),
    .pending          (pending),
    .commit_set       (commit_set),
    .commit_first     (commit_first),
    .commit_count     (commit_count),
    .commit_lanes     (commit_lanes),
    .take             (take),
    .repeat_take      (repeat_take),
    .line_number      (line_number),
    .running          (running),
    .idle             (generator_idle),
    .table_request    (table_request),
    .table_zone       (table_zone),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .zone_tick        (zone_tick),
    .lane_enable      (lane_enable),
    .upd_valid        (upd_valid),
    .upd_slot         (upd_slot),
    .upd_load         (upd_load),
    .upd_delay        (upd_delay),
    .upd_slope        (upd_slope)
  );

  // partitions, group g holding lanes 2g and 2g+1
  rbf_lanes u_lanes0 (
    .clk_core       (clk_core),
    .rst_core_n     (lanes_reset_n),
    .lane_in_data   (lane_in_data[0*GROUP_IN +: GROUP_IN]),
    .lane_in_valid  (lane_in_valid[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .frame_in       (frame),
    .lane_out_data  (lane_out_data[0*GROUP_OUT +: GROUP_OUT]),
    .lane_out_valid (lane_out_valid[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .upd_valid      (upd_valid[0]),
    .upd_slot       (upd_slot),
    .upd_load       (upd_load),
    .upd_delay      (upd_delay),
    .upd_slope      (upd_slope),
    .zone_tick      (zone_tick),
    .cfg_lane_en    (lane_enable[0*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .cfg_skew       (skew[0*GROUP_SKEW +: GROUP_SKEW]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_head[1:0]),
    .scan_out       (lanes_scan_out[1:0])
  );

  rbf_lanes u_lanes1 (
    .clk_core       (clk_core),
    .rst_core_n     (lanes_reset_n),
    .lane_in_data   (lane_in_data[1*GROUP_IN +: GROUP_IN]),
    .lane_in_valid  (lane_in_valid[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .frame_in       (frame),
    .lane_out_data  (lane_out_data[1*GROUP_OUT +: GROUP_OUT]),
    .lane_out_valid (lane_out_valid[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .upd_valid      (upd_valid[1]),
    .upd_slot       (upd_slot),
    .upd_load       (upd_load),
    .upd_delay      (upd_delay),
    .upd_slope      (upd_slope),
    .zone_tick      (zone_tick),
    .cfg_lane_en    (lane_enable[1*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .cfg_skew       (skew[1*GROUP_SKEW +: GROUP_SKEW]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_head[3:2]),
    .scan_out       (lanes_scan_out[3:2])
  );

  rbf_lanes u_lanes2 (
    .clk_core       (clk_core),
    .rst_core_n     (lanes_reset_n),
    .lane_in_data   (lane_in_data[2*GROUP_IN +: GROUP_IN]),
    .lane_in_valid  (lane_in_valid[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .frame_in       (frame),
    .lane_out_data  (lane_out_data[2*GROUP_OUT +: GROUP_OUT]),
    .lane_out_valid (lane_out_valid[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .upd_valid      (upd_valid[2]),
    .upd_slot       (upd_slot),
    .upd_load       (upd_load),
    .upd_delay      (upd_delay),
    .upd_slope      (upd_slope),
    .zone_tick      (zone_tick),
    .cfg_lane_en    (lane_enable[2*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .cfg_skew       (skew[2*GROUP_SKEW +: GROUP_SKEW]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_head[5:4]),
    .scan_out       (lanes_scan_out[5:4])
  );

  rbf_lanes u_lanes3 (
    .clk_core       (clk_core),
    .rst_core_n     (lanes_reset_n),
    .lane_in_data   (lane_in_data[3*GROUP_IN +: GROUP_IN]),
    .lane_in_valid  (lane_in_valid[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .frame_in       (frame),
    .lane_out_data  (lane_out_data[3*GROUP_OUT +: GROUP_OUT]),
    .lane_out_valid (lane_out_valid[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .upd_valid      (upd_valid[3]),
    .upd_slot       (upd_slot),
    .upd_load       (upd_load),
    .upd_delay      (upd_delay),
    .upd_slope      (upd_slope),
    .zone_tick      (zone_tick),
    .cfg_lane_en    (lane_enable[3*LANES_PER_GROUP +: LANES_PER_GROUP]),
    .cfg_skew       (skew[3*GROUP_SKEW +: GROUP_SKEW]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_head[7:6]),
    .scan_out       (lanes_scan_out[7:6])
  );

  // scan stages of the partition chains
  // Each partition chain starts and ends on a top flop, so that a partition's scan pins are timed against
  // top flops. Straight from the top's scan ports, the ports' own budgets left nothing for the wire.
  always_ff @(posedge clk_core) begin
    scan_head <= scan_in[7:0];
    scan_tail <= lanes_scan_out;
  end

  assign scan_out[7:0] = scan_tail;

  // The chains of the top are stitched after placement, so their outputs start tied low.
  assign scan_out[9:8] = 2'b00;
  assign unused_scan_in = ^scan_in[9:8];

endmodule
