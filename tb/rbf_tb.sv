`timescale 1ns / 1ps

module rbf_tb;
  import rbf_pkg::*;

  // vector layout, most significant field first: repeat, flags, pins, expected pins
  localparam int RECORD_BITS = 24 + 30 * LANES;
  localparam int OUT_DATA_LSB = 0;
  localparam int OUT_VALID_LSB = 16 * LANES;
  localparam int IN_DATA_LSB = 17 * LANES;
  localparam int IN_VALID_LSB = 29 * LANES;
  localparam int CONTROL_LSB = 30 * LANES;
  localparam int FLAGS_LSB = 30 * LANES + 4;
  localparam int REPEAT_LSB = 30 * LANES + 8;

  localparam int ACCESS_BITS = 160;
  localparam int ACCESS_FOLLOW = 114;
  localparam int ACCESS_REFERENCE = 115;
  localparam int ACCESS_HELD = 116;
  localparam int ACCESS_PAUSED = 117;
  localparam int PROBE_BITS = 72;
  localparam int INFO_WORDS = 16;
  localparam int MAX_RECORDS = 1 << 17;
  localparam int MAX_ACCESSES = 1 << 13;
  localparam int MAX_PROBES = 1 << 10;
  localparam logic [31:0] MAGIC = 32'h5242_4654;

  localparam real REG_HALF_PERIOD_NS = 25.0;
  localparam real EDGE_MARGIN_NS = 0.01;
  localparam int ACK_LIMIT = 400;
  localparam int PAUSE_EDGES = 4;
  localparam int HOLD_LIMIT = 200000;

  // pins
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic in_frame = 1'b0;
  logic [12*LANES-1:0] in_data = '0;
  logic [LANES-1:0] in_valid = '0;
  wire [16*LANES-1:0] out_data;
  wire [LANES-1:0] out_valid;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  rbf_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_frame(in_frame),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [ACCESS_BITS-1:0] accesses [MAX_ACCESSES];
  logic [PROBE_BITS-1:0] probes [MAX_PROBES];
  logic [31:0] info [INFO_WORDS];

  string test_name;
  string case_root;
  string case_dir;
  real period_ns = 8.333;
  bit loaded = 1'b0;
  bit finished = 1'b0;
  bit stopped = 1'b0;
  int errors = 0;
  int reported = 0;
  int report_limit = 20;
  bit trace_valid = 1'b0;
  bit trace_access = 1'b0;

  int record_count;
  int cycle_count;
  int access_count;
  int probe_count;
  int window_first;
  int window_last;
  real reg_offset_ns;

  // progress shared between the processes
  int model_cycle = 0;
  int accesses_done = 0;
  int next_access = 0;
  bit master_busy = 1'b0;
  bit clock_held = 1'b0;

  task automatic report_error(input string text);
    errors++;
    if (reported < report_limit) $display("ERROR %s", text);
    else if (reported == report_limit) $display("ERROR further errors not printed");
    reported++;
  endtask

  task automatic stop_bench();
    if (stopped) return;
    stopped = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog_stop(input string text);
    if (stopped) return;
    $display("ERROR watchdog: %s", text);
    errors++;
    stop_bench();
  endtask

  function automatic string load_vectors();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_dir = $sformatf("%s/%s", case_root, test_name);
    foreach (info[i]) info[i] = '0;
    $readmemh({case_dir, "/info.hex"}, info);
    if (info[0] !== MAGIC) return $sformatf("no vectors for run %s in %s", test_name, case_dir);
    if (info[1] != LANES_PER_GROUP)
      return $sformatf("vectors of %s are for %0d lanes a group, the design has %0d",
                       test_name, info[1], LANES_PER_GROUP);
    record_count = info[2];
    cycle_count = info[3];
    access_count = info[4];
    probe_count = info[5];
    window_first = info[6];
    window_last = info[7];
    reg_offset_ns = real'(info[8]) / 1000.0;
    if (record_count < 1 || record_count > MAX_RECORDS || access_count > MAX_ACCESSES || probe_count > MAX_PROBES)
      return $sformatf("vector counts of %s out of range", test_name);
    foreach (records[i]) records[i] = '0;
    $readmemh({case_dir, "/cycles.hex"}, records, 0, record_count - 1);
    foreach (accesses[i]) accesses[i] = '1;
    foreach (probes[i]) probes[i] = '1;
    if (access_count > 0) $readmemh({case_dir, "/accesses.hex"}, accesses, 0, access_count - 1);
    if (probe_count > 0) $readmemh({case_dir, "/probes.hex"}, probes, 0, probe_count - 1);
    if (records[record_count-1][REPEAT_LSB +: 16] == 0)
      return $sformatf("%s/cycles.hex is shorter than its %0d records", case_dir, record_count);
    if (access_count > 0 && accesses[access_count-1][159:128] == 32'hFFFF_FFFF)
      return $sformatf("%s/accesses.hex is shorter than its %0d accesses", case_dir, access_count);
    if (probe_count > 0 && probes[probe_count-1][71:40] == 32'hFFFF_FFFF)
      return $sformatf("%s/probes.hex is shorter than its %0d probes", case_dir, probe_count);
    return "";
  endfunction

  initial begin : setup
    string problem;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 20;
    trace_valid = $test$plusargs("trace_valid");
    trace_access = $test$plusargs("trace_access");
    problem = load_vectors();
    if (problem != "") begin
      $display("ERROR %s", problem);
      errors++;
      stop_bench();
    end else begin
      $display("run %s: %0d cycles, %0d register accesses, %0d probes, clk_core %.3f ns",
               test_name, cycle_count, access_count, probe_count, period_ns);
      loaded = 1'b1;
    end
  end

  // clocks
  initial begin : core_clock
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      // a held edge waits until the register master has raised a paused access's request
      if (clock_held) wait (!clock_held);
      clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    wait (loaded);
    #(reg_offset_ns);
    forever begin
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b1;
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b0;
    end
  end

  // clk_reg rising edges, and the edge count at the end of the last core reset
  int reg_edges = 0;
  int release_edge = 0;
  realtime reg_edge_ns = -1.0;
  realtime release_ns = -1.0;
  bit release_on_edge = 1'b0;

  always @(posedge clk_reg) begin
    reg_edges++;
    reg_edge_ns = $realtime;
    if ($realtime - release_ns < EDGE_MARGIN_NS) release_on_edge = 1'b1;
  end

  always @(posedge rst_core_n) begin
    release_edge = reg_edges;
    release_ns = $realtime;
    release_on_edge = ($realtime - reg_edge_ns < EDGE_MARGIN_NS);
  end

  // holds stretch a run by about one register access each
  initial begin : watchdog
    wait (loaded);
    #((real'(cycle_count) + 200.0 * real'(access_count) + 20000.0) * period_ns);
    watchdog_stop($sformatf("run of %0d cycles still going at model cycle %0d, register access %0d",
                            cycle_count, model_cycle, next_access));
  end

  // output check, latency probes and throughput
  logic [LANES-1:0] expect_valid;
  logic [LANES-1:0] valid_before = '0;
  logic [16*LANES-1:0] expect_data;
  bit probe_found [MAX_PROBES];
  longint samples_in = 0;
  longint samples_out = 0;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  int latency_net_max = -1000;
  int latency_raw_at_max = 0;
  int latency_net_min = 1000;

  task automatic check_outputs(input int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] seen;
      logic [15:0] wanted;
      seen = out_data[16*lane +: 16];
      wanted = expect_data[16*lane +: 16];
      if (out_valid[lane] !== expect_valid[lane] || seen !== wanted)
        report_error($sformatf("cycle %0d lane %0d: out_valid %b data %h, expected %b %h",
                               cycle, lane, out_valid[lane], seen, expect_valid[lane], wanted));
    end
  endtask

  task automatic watch_probes(input int cycle);
    for (int index = 0; index < probe_count; index++) begin
      int entered;
      int lane;
      int net;
      if (probe_found[index]) continue;
      entered = int'(probes[index][71:40]);
      lane = int'(probes[index][39:32]);
      if (cycle <= entered) continue;
      if (out_valid[lane] === 1'b1 && out_data[16*lane +: 16] === probes[index][31:16]) begin
        probe_found[index] = 1'b1;
        net = cycle - entered - int'(probes[index][15:0]);
        if (net > latency_net_max) begin
          latency_net_max = net;
          latency_raw_at_max = cycle - entered;
        end
        if (net < latency_net_min) latency_net_min = net;
      end
    end
  endtask

  task automatic count_samples(input int cycle);
    if (cycle == window_first) window_start_ns = $realtime;
    if (cycle == window_last - 1) window_end_ns = $realtime;
    if (cycle < window_first || cycle >= window_last) return;
    samples_in += $countones(in_valid);
    samples_out += $countones(out_valid);
  endtask

  function automatic bit pause_ready(input int cycle);
    if (next_access >= access_count || accesses_done != next_access) return 1'b0;
    return accesses[next_access][ACCESS_PAUSED] && int'(accesses[next_access][159:128]) == cycle;
  endfunction

  function automatic bit due_accesses_done(input int cycle);
    if (master_busy) return 1'b0;
    if (next_access < access_count && int'(accesses[next_access][159:128]) <= cycle) return 1'b0;
    return 1'b1;
  endfunction

  // stimulus: pins change at the falling edge, outputs are read a quarter period before the rising edge
  initial begin : stimulus
    logic [RECORD_BITS-1:0] record;
    int repeat_count;
    bit hold;
    bit pause;
    int spins;
    wait (loaded);
    foreach (probe_found[i]) probe_found[i] = 1'b0;
    for (int index = 0; index < record_count; index++) begin
      record = records[index];
      repeat_count = int'(record[REPEAT_LSB +: 16]);
      hold = record[FLAGS_LSB + 3];
      pause = record[FLAGS_LSB + 2];
      expect_valid = record[OUT_VALID_LSB +: LANES];
      expect_data = record[OUT_DATA_LSB +: 16*LANES];
      for (int step = 0; step < repeat_count; step++) begin
        spins = 0;
        forever begin
          @(negedge clk_core);
          rst_reg_n = record[CONTROL_LSB + 3];
          rst_core_n = record[CONTROL_LSB + 2];
          in_frame = record[CONTROL_LSB + 1];
          in_valid = record[IN_VALID_LSB +: LANES];
          in_data = record[IN_DATA_LSB +: 12*LANES];
          #(period_ns / 4.0);
          if (trace_valid && out_valid !== valid_before)
            $display("cycle %0d: out_valid %b, expected %b", model_cycle, out_valid, expect_valid);
          valid_before = out_valid;
          check_outputs(model_cycle);
          if (!hold) break;
          if (due_accesses_done(model_cycle)) break;
          spins++;
          if (spins > HOLD_LIMIT)
            watchdog_stop($sformatf("register access %0d still open after %0d cycles of hold", next_access, spins));
        end
        if (pause) begin
          if (pause_ready(model_cycle)) clock_held = 1'b1;
          else report_error($sformatf("cycle %0d pauses the core clock for an access that the host cannot start",
                                      model_cycle));
        end
        watch_probes(model_cycle);
        count_samples(model_cycle);
        model_cycle++;
      end
    end
    if (model_cycle != cycle_count)
      report_error($sformatf("vectors hold %0d cycles, info gives %0d", model_cycle, cycle_count));
    if (master_busy || accesses_done != access_count)
      report_error($sformatf("%0d of %0d register accesses completed by the end of the vectors",
                             accesses_done, access_count));
    finish_run();
  end

  task automatic finish_run();
    finished = 1'b1;
    for (int index = 0; index < probe_count; index++)
      if (!probe_found[index])
        report_error($sformatf("impulse %0d on lane %0d (cycle %0d) never reached the output",
                               index, probes[index][39:32], probes[index][71:40]));
    if (window_last > window_first) begin
      $display("FIGURE samples_in_per_cycle %.3f", real'(samples_in) / real'(window_last - window_first));
      $display("FIGURE samples_out_per_cycle %.3f", real'(samples_out) / real'(window_last - window_first));
      $display("FIGURE steady_start_ns %.1f", window_start_ns);
      $display("FIGURE steady_end_ns %.1f", window_end_ns);
      $display("steady window cycles %0d to %0d: %0d samples in, %0d out",
               window_first, window_last, samples_in, samples_out);
    end
    if (probe_count > 0 && latency_net_max > -1000) begin
      $display("FIGURE latency_cycles %0d", latency_net_max);
      $display("latency: %0d impulses, net %0d to %0d cycles, raw %0d cycles at the largest net figure",
               probe_count, latency_net_min, latency_net_max, latency_raw_at_max);
    end
    $display("run %s: %0d cycles, %0d register accesses, %0d errors", test_name, model_cycle, accesses_done, errors);
    stop_bench();
  endtask

  // the register side forwards a request that waited out a core reset once its two-stage copy of that reset
  // has released, one clk_reg edge later than the port register alone takes a request raised while both
  // domains run. Edges are counted from the release and from the request, to the edge that raises reg_ack.
  task automatic check_held(input int index, input int ack_edge, input realtime request_ns, input int reference);
    int edges;
    if (reference < 0) begin
      report_error($sformatf("register access %0d waits out a core reset with no reference access before it", index));
    end else if (release_ns < request_ns) begin
      report_error($sformatf("register access %0d was raised after the core reset had ended", index));
    end else if (release_on_edge) begin
      report_error($sformatf("the core reset around register access %0d ends on a clk_reg edge", index));
    end else begin
      edges = ack_edge - release_edge;
      if (trace_access)
        $display("register access %0d acknowledged %0d clk_reg edges after the core reset ended at %.3f ns",
                 index, edges, release_ns);
      if (edges != reference + 1)
        report_error($sformatf("register access %0d acknowledged %0d clk_reg edges after the core reset, expected %0d",
                               index, edges, reference + 1));
    end
  endtask

  // register master: four-phase handshake on clk_reg, pins driven and read at its falling edge
  initial begin : register_master
    logic [ACCESS_BITS-1:0] access;
    int issue;
    bit timed;
    bit follow;
    bit paused;
    int waited;
    int request_edge;
    int reference_edges;
    realtime request_ns;
    realtime ack_low_ns;
    logic [31:0] wanted;
    logic [31:0] mask;
    reference_edges = -1;
    ack_low_ns = -1.0;
    wait (loaded);
    for (int index = 0; index < access_count; index++) begin
      access = accesses[index];
      issue = int'(access[159:128]);
      timed = access[113];
      follow = access[ACCESS_FOLLOW];
      paused = access[ACCESS_PAUSED];
      next_access = index;
      if (timed && model_cycle > issue)
        report_error($sformatf("register access %0d due at cycle %0d could only start at cycle %0d",
                               index, issue, model_cycle));
      if (follow && !($realtime == ack_low_ns && model_cycle >= issue))
        report_error($sformatf("register access %0d cannot start where reg_ack fell for the one before", index));
      wait (model_cycle >= issue);
      master_busy = 1'b1;

      if (paused) begin
        wait (clock_held || model_cycle > issue);
        paused = clock_held;
      end

      // a following request rises in the clk_reg cycle in which the host sees reg_ack low
      if (!follow) @(negedge clk_reg);
      if (access[ACCESS_HELD] && rst_core_n !== 1'b0)
        report_error($sformatf("register access %0d is not raised during a core reset", index));
      reg_we = access[112];
      reg_addr = access[111:96];
      reg_wdata = access[95:64];
      reg_req = 1'b1;
      request_edge = reg_edges;
      request_ns = $realtime;
      if (paused) begin
        repeat (PAUSE_EDGES) @(negedge clk_reg);
        clock_held = 1'b0;
      end
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > ACK_LIMIT)
          watchdog_stop($sformatf("register access %0d (address %h) not acknowledged in %0d clk_reg cycles",
                                  index, reg_addr, ACK_LIMIT));
      end
      if (trace_access)
        $display("register access %0d (address %h) acknowledged %0d clk_reg edges after its request at cycle %0d",
                 index, reg_addr, reg_edges - request_edge, model_cycle);
      if (access[ACCESS_REFERENCE]) reference_edges = reg_edges - request_edge;
      if (access[ACCESS_HELD]) check_held(index, reg_edges, request_ns, reference_edges);
      wanted = access[63:32];
      mask = access[31:0];
      if (((reg_rdata ^ wanted) & mask) !== 32'h0)
        report_error($sformatf("register access %0d: read %h from address %h, expected %h (mask %h)",
                               index, reg_rdata, reg_addr, wanted, mask));
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited > ACK_LIMIT)
          watchdog_stop($sformatf("register access %0d: acknowledge held for %0d clk_reg cycles", index, ACK_LIMIT));
      end
      master_busy = 1'b0;
      accesses_done = index + 1;
      ack_low_ns = $realtime;
    end
    next_access = access_count;
  end

  // register port rules seen from the host, a nanosecond after the master has driven its pins
  initial begin : register_monitor
    bit ack_before;
    bit request_before;
    bit [2:0] core_reset_seen;
    ack_before = 1'b0;
    request_before = 1'b0;
    core_reset_seen = '0;
    wait (loaded);
    forever begin
      @(negedge clk_reg);
      #1;
      if (!finished) begin
        if (reg_ack === 1'b1 && !ack_before && !request_before)
          report_error($sformatf("reg_ack rose without a request at cycle %0d", model_cycle));
        if (reg_ack === 1'b1 && !ack_before && core_reset_seen == 3'b111)
          report_error($sformatf("reg_ack rose during a core reset at cycle %0d", model_cycle));
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && rst_reg_n === 1'b1)
          report_error($sformatf("reg_ack unknown at cycle %0d", model_cycle));
      end
      ack_before = (reg_ack === 1'b1);
      request_before = (reg_req === 1'b1);
      core_reset_seen = {core_reset_seen[1:0], ~rst_core_n};
    end
  end

endmodule
