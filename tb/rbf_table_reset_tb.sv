`timescale 1ns / 1ps

module rbf_table_reset_tb;
  import rbf_pkg::*;

  localparam real REG_HALF_PERIOD_NS = 25.0;
  localparam int ACK_LIMIT = 400;
  localparam int CORE_RESET_CYCLES = 19;
  localparam int REG_RESET_CYCLES = 145;
  localparam int WAIT_LIMIT = 5000;
  localparam int WORDS = 512;
  localparam logic [15:0] GEOMETRY_BASE = 16'h1000;
  localparam logic [15:0] ZONE_BASE = 16'h2000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] COMMIT = 16'h0003;
  localparam logic [15:0] NEXT_LANES = 16'h0007;
  localparam logic [8:0] WRITE_WORD = 9'h1A7;
  localparam logic [63:0] WRITE_VALUE = 64'hC3A5_0F1E_7D2B_9486;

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

  real period_ns = 8.333;
  realtime half_ns;
  int errors = 0;
  bit stopped = 1'b0;
  logic [63:0] geometry [WORDS];
  logic [63:0] zones [WORDS];

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %s", text);
  endtask

  task automatic stop_bench();
    if (stopped) return;
    stopped = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks, with the half period in whole picoseconds so that edge times add up exactly
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(half_ns) clk_core = 1'b1;
      #(half_ns) clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    #(13.7);
    forever begin
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b1;
      #(REG_HALF_PERIOD_NS) clk_reg = 1'b0;
    end
  end

  // the window from the core reset to the next clk_core edge, in which no macro pin may change
  realtime window_start = -1.0;
  realtime window_end = -1.0;

  task automatic pin_change(input string macro);
    if ($realtime >= window_start && $realtime < window_end)
      report_error($sformatf("%s: an input pin changed at %.3f ns, after the core reset at %.3f ns and before the clk_core edge at %.3f ns",
                             macro, $realtime, window_start, window_end));
  endtask

  // input pins of the macros, clocks and tie-offs aside
  `define TABLE_MONITOR(name, label) \
    always @(dut.u_gen.name.u_mem.A_MEN) pin_change($sformatf("%s A_MEN", label)); \
    always @(dut.u_gen.name.u_mem.A_WEN) pin_change($sformatf("%s A_WEN", label)); \
    always @(dut.u_gen.name.u_mem.A_REN) pin_change($sformatf("%s A_REN", label)); \
    always @(dut.u_gen.name.u_mem.A_ADDR) pin_change($sformatf("%s A_ADDR", label)); \
    always @(dut.u_gen.name.u_mem.A_DIN) pin_change($sformatf("%s A_DIN", label));
  `define RING_MONITOR(group, lane) \
    always @({dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.A_MEN, dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.A_WEN, \
              dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.A_ADDR, dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.A_DIN, \
              dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.B_MEN, dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.B_REN, \
              dut.u_lanes``group``.u_lane``lane``.u_ring.u_mem.B_ADDR}) \
      pin_change($sformatf("ring of u_lanes%0d lane %0d", group, lane));

  `TABLE_MONITOR(u_geom, "geometry table")
  `TABLE_MONITOR(u_zone, "zone table")
  `RING_MONITOR(0, 0)
  `RING_MONITOR(1, 0)
  `RING_MONITOR(2, 0)
  `RING_MONITOR(3, 0)

  if (LANES_PER_GROUP > 1) begin : g_lane1
    `RING_MONITOR(0, 1)
    `RING_MONITOR(1, 1)
    `RING_MONITOR(2, 1)
    `RING_MONITOR(3, 1)
  end

  if (LANES_PER_GROUP > 2) begin : g_lane2
    `RING_MONITOR(0, 2)
    `RING_MONITOR(1, 2)
    `RING_MONITOR(2, 2)
    `RING_MONITOR(3, 2)
  end

  // link: a marker every 12 cycles and random valid words, driven at the falling edge
  bit link_on = 1'b0;

  initial begin : link
    int phase;
    phase = 0;
    forever begin
      @(negedge clk_core);
      in_frame = link_on && phase == 0;
      in_valid = link_on ? '1 : '0;
      for (int lane = 0; lane < LANES; lane++) in_data[12*lane +: 12] = 12'($urandom);
      phase = phase == 11 ? 0 : phase + 1;
    end
  end

  initial begin : watchdog
    #(5.0e6);
    report_error("watchdog: the run is still going after 5 ms");
    stop_bench();
  end

  // register master: four-phase handshake, pins driven and read at the falling edge of clk_reg
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("access to %h not acknowledged in %0d clk_reg cycles", address, ACK_LIMIT));
        stop_bench();
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        report_error($sformatf("acknowledge of %h held for %0d clk_reg cycles", address, ACK_LIMIT));
        stop_bench();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic write_word(input logic [15:0] base, input int word, input logic [63:0] value);
    write_register(base + 16'(2 * word), value[31:0]);
    write_register(base + 16'(2 * word + 1), value[63:32]);
  endtask

  task automatic check_tables(input string when);
    logic [31:0] low;
    logic [31:0] high;
    int wrong;
    wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      access(1'b0, GEOMETRY_BASE + 16'(2 * word), '0, low);
      access(1'b0, GEOMETRY_BASE + 16'(2 * word + 1), '0, high);
      if ({high, low} !== geometry[word]) begin
        wrong++;
        report_error($sformatf("%s: geometry word %h reads %h, expected %h", when, word, {high, low}, geometry[word]));
      end
      access(1'b0, ZONE_BASE + 16'(2 * word), '0, low);
      access(1'b0, ZONE_BASE + 16'(2 * word + 1), '0, high);
      if ({high, low} !== zones[word]) begin
        wrong++;
        report_error($sformatf("%s: zone word %h reads %h, expected %h", when, word, {high, low}, zones[word]));
      end
    end
    $display("%s: %0d of %0d table words read back changed", when, wrong, 2 * WORDS);
  endtask

  task automatic start_lines();
    write_register(NEXT_LANES, 32'(LANES'('1)));
    write_register(COMMIT, 32'd1);
    write_register(CTRL, 32'd1);
  endtask

  // Waits for a clk_core edge after which the geometry macro holds the access, then asserts the core reset at
  // the given time after that edge, which must lie before the next one. The reset is held for the minimum length
  // and released at a falling edge.
  task automatic reset_at_access(input string what, input bit write, input realtime offset_ns);
    realtime edge_ns;
    int cycles;
    cycles = 0;
    forever begin
      @(posedge clk_core);
      edge_ns = $realtime;
      #(0.05);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        report_error($sformatf("%s: no access at the geometry macro in %0d cycles", what, WAIT_LIMIT));
        stop_bench();
      end
      if (dut.u_gen.u_geom.u_mem.A_MEN !== 1'b1) continue;
      if (write && dut.u_gen.u_geom.u_mem.A_WEN === 1'b1 && dut.u_gen.u_geom.u_mem.A_ADDR === WRITE_WORD) break;
      if (!write && dut.u_gen.u_geom.u_mem.A_REN === 1'b1 && dut.u_gen.u_geom.u_mem.A_WEN === 1'b0) break;
    end
    window_start = edge_ns + offset_ns;
    window_end = edge_ns + 2.0 * half_ns;
    if (window_start <= edge_ns + 0.05 || window_start >= window_end) begin
      report_error($sformatf("%s: reset time %.3f ns is not between the edges", what, window_start));
      stop_bench();
    end
    #(window_start - $realtime);
    rst_core_n = 1'b0;
    $display("%s: rst_core_n asserted at %.3f ns, geometry macro at address %h with write %b read %b, next clk_core edge at %.3f ns",
             what, $realtime, dut.u_gen.u_geom.u_mem.A_ADDR, dut.u_gen.u_geom.u_mem.A_WEN,
             dut.u_gen.u_geom.u_mem.A_REN, window_end);
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    window_start = -1.0;
    window_end = -1.0;
  endtask

  initial begin : run
    logic [63:0] value;
    logic [31:0] status;

    // both resets at their minimum length
    repeat (REG_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // every word of both tables, each different in both halves
    for (int word = 0; word < WORDS; word++) begin
      geometry[word] = {32'(word) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F, 32'(word) * 32'h85EB_CA6B + 32'h0123_4567};
      zones[word] = {32'(word) * 32'hC2B2_AE35 ^ 32'hA5A5_F0F0, 32'(word) * 32'h27D4_EB2F + 32'h89AB_CDEF};
      write_word(GEOMETRY_BASE, word, geometry[word]);
      write_word(ZONE_BASE, word, zones[word]);
    end
    check_tables("after the writes");

    // the generator reads the geometry table when the core reset falls, one nanosecond after an edge
    link_on = 1'b1;
    start_lines();
    reset_at_access("generator read", 1'b0, 1.0);
    repeat (20) @(negedge clk_core);
    check_tables("after the reset in a generator read");

    // A register write is at the geometry macro when the core reset falls, 0.2 ns before the edge that
    // performs it, and the host keeps its request, so the write is served again after the reset. At 3 lanes a
    // group the generator leaves the tables no free cycle while it runs, so there the write is made in idle.
    if (LANES_PER_GROUP < 3) begin
      start_lines();
      do access(1'b0, STATUS, '0, status); while (!status[5]);
    end
    value = WRITE_VALUE;
    geometry[WRITE_WORD] = value;
    fork
      begin
        write_register(GEOMETRY_BASE + 16'(2 * WRITE_WORD), value[31:0]);
        write_register(GEOMETRY_BASE + 16'(2 * WRITE_WORD + 1), value[63:32]);
      end
      reset_at_access("register write", 1'b1, 2.0 * half_ns - 0.2);
    join
    repeat (20) @(negedge clk_core);
    check_tables("after the reset in a register write");
    stop_bench();
  end

endmodule

`undef TABLE_MONITOR
`undef RING_MONITOR
