`timescale 1ns / 1ps

module rbf_scan_entry_tb;
  import rbf_pkg::*;

  // vector layout as in the top-level testbench
  localparam int RECORD_BITS = 24 + 30 * LANES;
  localparam int OUT_DATA_LSB = 0;
  localparam int OUT_VALID_LSB = 16 * LANES;
  localparam int IN_DATA_LSB = 17 * LANES;
  localparam int IN_VALID_LSB = 29 * LANES;
  localparam int CONTROL_LSB = 30 * LANES;
  localparam int FLAGS_LSB = 30 * LANES + 4;
  localparam int REPEAT_LSB = 30 * LANES + 8;
  localparam int ACCESS_BITS = 160;
  localparam int INFO_WORDS = 16;
  localparam int MAX_RECORDS = 1 << 14;
  localparam int MAX_ACCESSES = 1 << 10;
  localparam int MAX_SHIFT = 1 << 14;
  localparam logic [31:0] MAGIC = 32'h5242_4654;

  localparam int CHAINS = 10;
  localparam logic [31:0] ID_VALUE = 32'h5242_4600 + LANES_PER_GROUP;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real REG_HALF_PERIOD_NS = 25.0;
  localparam int ACK_LIMIT = 400;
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
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  logic [CHAINS-1:0] stream [MAX_SHIFT];
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [ACCESS_BITS-1:0] accesses [MAX_ACCESSES];
  logic [31:0] info [INFO_WORDS];

  string case_dir;
  string trace_file;
  int shift_cycles;
  int record_count;
  int cycle_count;
  int access_count;
  real reg_offset_ns;
  bit loaded = 1'b0;
  bit scan_done = 1'b0;
  bit stopped = 1'b0;
  int errors = 0;
  int reported = 0;

  int model_cycle = 0;
  int accesses_done = 0;
  bit master_busy = 1'b0;
  int outputs_compared = 0;
  int id_reads = 0;
  int status_reads = 0;
  realtime test_mode_rise_ns = -1.0;
  realtime test_mode_fall_ns = -1.0;

  task automatic report_error(input string text);
    errors++;
    if (reported < 20) $display("ERROR %s", text);
    else if (reported == 20) $display("ERROR further errors not printed");
    reported++;
  endtask

  task automatic stop_bench();
    if (stopped) return;
    stopped = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string load_vectors();
    if (!$value$plusargs("case=%s", case_dir)) return "no +case=DIR";
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) return "no +shift_cycles=N";
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "scan_out.txt";
    if (shift_cycles < 1 || shift_cycles > MAX_SHIFT) return $sformatf("%0d shift cycles out of range", shift_cycles);
    foreach (stream[i]) stream[i] = 'x;
    $readmemb("stream.mem", stream, 0, shift_cycles - 1);
    if ($isunknown(stream[shift_cycles-1])) return "stream.mem is shorter than its shift cycles";
    foreach (info[i]) info[i] = '0;
    $readmemh({case_dir, "/info.hex"}, info);
    if (info[0] !== MAGIC) return $sformatf("no vectors in %s", case_dir);
    if (info[1] != LANES_PER_GROUP)
      return $sformatf("vectors for %0d lanes a group, the design has %0d", info[1], LANES_PER_GROUP);
    record_count = info[2];
    cycle_count = info[3];
    access_count = info[4];
    reg_offset_ns = real'(info[8]) / 1000.0;
    if (record_count < 1 || record_count > MAX_RECORDS || access_count < 1 || access_count > MAX_ACCESSES)
      return $sformatf("vector counts of %s out of range", case_dir);
    foreach (records[i]) records[i] = '0;
    foreach (accesses[i]) accesses[i] = '1;
    $readmemh({case_dir, "/cycles.hex"}, records, 0, record_count - 1);
    $readmemh({case_dir, "/accesses.hex"}, accesses, 0, access_count - 1);
    if (records[record_count-1][REPEAT_LSB +: 16] == 0)
      return $sformatf("%s/cycles.hex is shorter than its %0d records", case_dir, record_count);
    if (accesses[access_count-1][159:128] == 32'hFFFF_FFFF)
      return $sformatf("%s/accesses.hex is shorter than its %0d accesses", case_dir, access_count);
    return "";
  endfunction

  initial begin : setup
    string problem;
    problem = load_vectors();
    if (problem != "") begin
      $display("ERROR %s", problem);
      errors++;
      stop_bench();
    end else begin
      loaded = 1'b1;
    end
  end

  initial begin : watchdog
    wait (loaded);
    #(real'(shift_cycles + 100) * SHIFT_PERIOD_NS
      + (real'(cycle_count) + 200.0 * real'(access_count) + 20000.0) * CORE_PERIOD_NS);
    report_error($sformatf("watchdog: still running at cycle %0d, register access %0d", model_cycle, accesses_done));
    stop_bench();
  end

  // scan test
  task automatic shift_clock();
    #(SHIFT_PERIOD_NS / 2.0);
    clk_core = 1'b1;
    clk_reg = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    clk_reg = 1'b0;
  endtask

  task automatic set_test_mode(input logic value);
    if (rst_core_n !== 1'b0 || rst_reg_n !== 1'b0)
      report_error($sformatf("test_mode changes to %b with rst_core_n %b and rst_reg_n %b",
                             value, rst_core_n, rst_reg_n));
    test_mode = value;
    if (value) test_mode_rise_ns = $realtime;
    else test_mode_fall_ns = $realtime;
  endtask

  initial begin : scan_test
    int trace;
    wait (loaded);
    repeat (4) shift_clock();
    set_test_mode(1'b1);
    repeat (2) shift_clock();

    // the resets are released for the shift, since with test_mode high they reach every flop directly
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (2) shift_clock();
    trace = $fopen(trace_file, "w");
    scan_en = 1'b1;
    scan_in = stream[0];
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      shift_clock();
      $fwrite(trace, "%b\n", scan_out);
      if (cycle + 1 < shift_cycles) scan_in = stream[cycle + 1];
    end
    $fclose(trace);
    scan_en = 1'b0;
    scan_in = '0;

    // leave test mode under both resets; the vectors then hold them for the register reset's length
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) shift_clock();
    set_test_mode(1'b0);
    repeat (2) shift_clock();
    $display("scan_entry: %0d shift cycles, test_mode raised at %.1f ns and lowered at %.1f ns, %s",
             shift_cycles, test_mode_rise_ns, test_mode_fall_ns, "each under both resets");
    scan_done = 1'b1;
  end

  // functional clocks
  initial begin : core_clock
    wait (scan_done);
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    wait (scan_done);
    #(reg_offset_ns);
    forever begin
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b1;
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b0;
    end
  end

  // outputs against the model
  task automatic check_outputs(input int cycle, input logic [LANES-1:0] expect_valid,
                               input logic [16*LANES-1:0] expect_data);
    if ($isunknown(out_valid) || $isunknown(out_data))
      report_error($sformatf("cycle %0d: unknown output, out_valid %b", cycle, out_valid));
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] !== expect_valid[lane] || out_data[16*lane +: 16] !== expect_data[16*lane +: 16])
        report_error($sformatf("cycle %0d lane %0d: out_valid %b data %h, expected %b %h", cycle, lane,
                               out_valid[lane], out_data[16*lane +: 16], expect_valid[lane],
                               expect_data[16*lane +: 16]));
      if (expect_valid[lane]) outputs_compared++;
    end
  endtask

  // pins change at the falling edge and outputs are read a quarter period before the rising edge
  initial begin : stimulus
    logic [RECORD_BITS-1:0] record;
    int spins;
    wait (scan_done);
    for (int index = 0; index < record_count; index++) begin
      record = records[index];
      if (record[FLAGS_LSB + 2])
        report_error($sformatf("record %0d pauses the core clock, which this testbench does not do", index));
      for (int step = 0; step < int'(record[REPEAT_LSB +: 16]); step++) begin
        spins = 0;
        forever begin
          @(negedge clk_core);
          rst_reg_n = record[CONTROL_LSB + 3];
          rst_core_n = record[CONTROL_LSB + 2];
          in_frame = record[CONTROL_LSB + 1];
          in_valid = record[IN_VALID_LSB +: LANES];
          in_data = record[IN_DATA_LSB +: 12*LANES];
          #(CORE_PERIOD_NS / 4.0);
          check_outputs(model_cycle, record[OUT_VALID_LSB +: LANES], record[OUT_DATA_LSB +: 16*LANES]);
          if (!record[FLAGS_LSB + 3]) break;
          if (!master_busy && (accesses_done >= access_count || int'(accesses[accesses_done][159:128]) > model_cycle))
            break;
          spins++;
          if (spins > HOLD_LIMIT) begin
            report_error($sformatf("register access %0d still open after %0d cycles of hold", accesses_done, spins));
            stop_bench();
          end
        end
        model_cycle++;
      end
    end
    finish_run();
  end

  task automatic finish_run();
    if (model_cycle != cycle_count)
      report_error($sformatf("vectors hold %0d cycles, info gives %0d", model_cycle, cycle_count));
    if (master_busy || accesses_done != access_count)
      report_error($sformatf("%0d of %0d register accesses completed", accesses_done, access_count));
    if (id_reads == 0 || status_reads == 0)
      report_error($sformatf("the vectors read ID %0d times and STATUS %0d times", id_reads, status_reads));
    if (outputs_compared == 0)
      report_error("no valid output was compared");
    $display("scan_entry: %0d cycles, %0d register accesses, %0d valid outputs compared, %0d errors",
             model_cycle, accesses_done, outputs_compared, errors);
    stop_bench();
  endtask

  // ID from the package and STATUS at its reset value, besides the model's read data
  task automatic check_read(input int index, input logic [15:0] address, input logic [31:0] data);
    if (address == ID_ADDRESS) begin
      id_reads++;
      if (data !== ID_VALUE)
        report_error($sformatf("register access %0d: ID reads %h, expected %h", index, data, ID_VALUE));
      else if (id_reads == 1)
        $display("scan_entry: ID reads %h", data);
    end
    if (address == STATUS_ADDRESS) begin
      status_reads++;
      if (status_reads == 1) begin
        if (data !== 32'h0)
          report_error($sformatf("register access %0d: STATUS reads %h after reset, expected 0", index, data));
        else
          $display("scan_entry: STATUS reads %h after reset", data);
      end
    end
  endtask

  // register master: four-phase handshake, pins driven and read at the falling edge of clk_reg
  initial begin : register_master
    logic [ACCESS_BITS-1:0] access;
    int waited;
    logic [31:0] mask;
    wait (scan_done);
    for (int index = 0; index < access_count; index++) begin
      access = accesses[index];
      if (access[117:114] != 4'b0)
        report_error($sformatf("register access %0d needs host timing that this testbench does not model", index));
      if (access[113] && model_cycle > int'(access[159:128]))
        report_error($sformatf("register access %0d due at cycle %0d could only start at cycle %0d",
                               index, int'(access[159:128]), model_cycle));
      wait (model_cycle >= int'(access[159:128]));
      master_busy = 1'b1;
      @(negedge clk_reg);
      reg_we = access[112];
      reg_addr = access[111:96];
      reg_wdata = access[95:64];
      reg_req = 1'b1;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > ACK_LIMIT) begin
          report_error($sformatf("register access %0d (address %h) not acknowledged", index, reg_addr));
          stop_bench();
        end
      end
      mask = access[31:0];
      if ($isunknown(reg_rdata & mask) || ((reg_rdata ^ access[63:32]) & mask) != 32'h0)
        report_error($sformatf("register access %0d: read %h from address %h, expected %h (mask %h)",
                               index, reg_rdata, reg_addr, access[63:32], mask));
      if (!access[112]) check_read(index, reg_addr, reg_rdata);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited > ACK_LIMIT) begin
          report_error($sformatf("register access %0d: acknowledge held", index));
          stop_bench();
        end
      end
      master_busy = 1'b0;
      accesses_done = index + 1;
    end
  end

endmodule
