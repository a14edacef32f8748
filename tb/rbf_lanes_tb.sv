`timescale 1ns / 1ps

module rbf_lanes_tb;
  import rbf_pkg::*;

  localparam int L = LANES_PER_GROUP;

  // vector layout, least significant field first: expected pins, pins, repeat
  localparam int OUT_DATA_LSB = 0;
  localparam int OUT_VALID_LSB = 16 * L;
  localparam int IN_DATA_LSB = 17 * L;
  localparam int IN_VALID_LSB = 29 * L;
  localparam int SKEW_LSB = 30 * L;
  localparam int LANE_EN_LSB = 39 * L;
  localparam int SLOPE_LSB = 40 * L;
  localparam int DELAY_LSB = 40 * L + 16;
  localparam int SLOT_LSB = 40 * L + 38;
  localparam int LOAD_BIT = 40 * L + 46;
  localparam int UPDATE_BIT = 40 * L + 47;
  localparam int TICK_BIT = 40 * L + 48;
  localparam int FRAME_BIT = 40 * L + 49;
  localparam int RESET_BIT = 40 * L + 50;
  localparam int REPEAT_LSB = 40 * L + 51;
  localparam int RECORD_BITS = 40 * L + 67;

  localparam int INFO_WORDS = 16;
  localparam int MAX_RECORDS = 1 << 14;
  localparam logic [31:0] MAGIC = 32'h5242_4650;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [12*L-1:0] lane_in_data = '0;
  logic [L-1:0] lane_in_valid = '0;
  logic frame_in = 1'b0;
  wire [16*L-1:0] lane_out_data;
  wire [L-1:0] lane_out_valid;
  logic upd_valid = 1'b0;
  logic [SLOT_BITS-1:0] upd_slot = '0;
  logic upd_load = 1'b0;
  logic [21:0] upd_delay = '0;
  logic [15:0] upd_slope = '0;
  logic zone_tick = 1'b0;
  logic [L-1:0] cfg_lane_en = '0;
  logic [9*L-1:0] cfg_skew = '0;
  wire [1:0] scan_out;

  rbf_lanes dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lane_in_data(lane_in_data),
    .lane_in_valid(lane_in_valid),
    .frame_in(frame_in),
    .lane_out_data(lane_out_data),
    .lane_out_valid(lane_out_valid),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_load(upd_load),
    .upd_delay(upd_delay),
    .upd_slope(upd_slope),
    .zone_tick(zone_tick),
    .cfg_lane_en(cfg_lane_en),
    .cfg_skew(cfg_skew),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [31:0] info [INFO_WORDS];

  string test_name;
  string case_root;
  string case_dir;
  real period_ns = 8.333;
  int record_count;
  int cycle_count;
  int model_cycle = 0;
  int errors = 0;
  int compared = 0;
  int report_limit = 20;
  bit loaded = 1'b0;
  bit stopped = 1'b0;

  task automatic stop_bench();
    if (stopped) return;
    stopped = 1'b1;
    $display("run %s: %0d cycles, %0d valid outputs compared, %0d errors", test_name, model_cycle, compared, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_error(input string text);
    if (errors < report_limit) $display("ERROR %s", text);
    else if (errors == report_limit) $display("ERROR further errors not printed");
    errors++;
  endtask

  function automatic string load_vectors();
    if (!$value$plusargs("test=%s", test_name)) test_name = "update_swap";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_dir = $sformatf("%s/%s", case_root, test_name);
    foreach (info[i]) info[i] = '0;
    $readmemh({case_dir, "/info.hex"}, info);
    if (info[0] !== MAGIC) return $sformatf("no partition vectors for run %s in %s", test_name, case_dir);
    if (info[1] != L)
      return $sformatf("vectors of %s are for %0d lanes a group, the design has %0d", test_name, info[1], L);
    record_count = info[2];
    cycle_count = info[3];
    if (record_count < 1 || record_count > MAX_RECORDS) return $sformatf("record count of %s out of range", test_name);
    foreach (records[i]) records[i] = '0;
    $readmemh({case_dir, "/cycles.hex"}, records, 0, record_count - 1);
    if (records[record_count-1][REPEAT_LSB +: 16] == 0)
      return $sformatf("%s/cycles.hex is shorter than its %0d records", case_dir, record_count);
    return "";
  endfunction

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin : watchdog
    wait (loaded);
    #((real'(cycle_count) + 1000.0) * period_ns);
    report_error($sformatf("watchdog: run of %0d cycles still going at cycle %0d", cycle_count, model_cycle));
    stop_bench();
  end

  // pins change at the falling edge, outputs are read a quarter period before the rising edge
  initial begin : stimulus
    logic [RECORD_BITS-1:0] record;
    string problem;
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 20;
    problem = load_vectors();
    if (problem != "") begin
      report_error(problem);
      stop_bench();
    end
    $display("run %s: %0d cycles of rbf_lanes at %0d lanes a group, clk_core %.3f ns", test_name, cycle_count, L,
             period_ns);
    loaded = 1'b1;
    for (int index = 0; index < record_count; index++) begin
      record = records[index];
      for (int step = 0; step < int'(record[REPEAT_LSB +: 16]); step++) begin
        @(negedge clk_core);
        rst_core_n = record[RESET_BIT];
        frame_in = record[FRAME_BIT];
        zone_tick = record[TICK_BIT];
        upd_valid = record[UPDATE_BIT];
        upd_load = record[LOAD_BIT];
        upd_slot = record[SLOT_LSB +: SLOT_BITS];
        upd_delay = record[DELAY_LSB +: 22];
        upd_slope = record[SLOPE_LSB +: 16];
        cfg_lane_en = record[LANE_EN_LSB +: L];
        cfg_skew = record[SKEW_LSB +: 9*L];
        lane_in_valid = record[IN_VALID_LSB +: L];
        lane_in_data = record[IN_DATA_LSB +: 12*L];
        #(period_ns / 4.0);
        for (int lane = 0; lane < L; lane++) begin
          if (lane_out_valid[lane] !== record[OUT_VALID_LSB + lane] ||
              lane_out_data[16*lane +: 16] !== record[OUT_DATA_LSB + 16*lane +: 16])
            report_error($sformatf("cycle %0d lane %0d: lane_out_valid %b data %h, expected %b %h", model_cycle, lane,
                                   lane_out_valid[lane], lane_out_data[16*lane +: 16], record[OUT_VALID_LSB + lane],
                                   record[OUT_DATA_LSB + 16*lane +: 16]));
          else if (lane_out_valid[lane] === 1'b1)
            compared++;
        end
        model_cycle++;
      end
    end
    if (model_cycle != cycle_count)
      report_error($sformatf("vectors hold %0d cycles, info gives %0d", model_cycle, cycle_count));
    stop_bench();
  end

endmodule
