`timescale 1ns / 1ps

module rbf_reset_x_tb;
  import rbf_pkg::*;

  localparam real CORE_HALF_PERIOD_NS = 8.333 / 2;
  localparam real REG_HALF_PERIOD_NS = 25.0;
  localparam int RESET_REG_CYCLES = 24;
  localparam int ACCESS_LIMIT = 400;
  localparam int RUN_LIMIT = 20000;
  localparam int RUN_AFTER_VALID = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic in_frame = 1'b0;
  logic [12*LANES-1:0] in_data = 'x;
  logic [LANES-1:0] in_valid = 'x;
  wire [16*LANES-1:0] out_data;
  wire [LANES-1:0] out_valid;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = 'x;
  wire [9:0] scan_out;

  rbf_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_frame(in_frame),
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

  always #(CORE_HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(REG_HALF_PERIOD_NS) clk_reg = ~clk_reg;

  int errors = 0;
  bit watching = 1'b0;
  int core_cycle = 0;
  int valid_cycles = 0;
  logic [LANES-1:0] valid_lanes = '0;

  task automatic fail(input string text);
    errors++;
    $error("%0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // control outputs, sampled ahead of each edge of their own clock
  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(out_valid)) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_valid[lane] === 1'b1 && $isunknown(out_data[16*lane +: 16])) begin
          fail($sformatf("lane %0d out_data is %h while out_valid is high", lane, out_data[16*lane +: 16]));
        end
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      if (out_valid !== '0) begin
        valid_cycles++;
        valid_lanes |= out_valid;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (watching && $isunknown(reg_ack)) begin
      fail($sformatf("reg_ack is %b", reg_ack));
    end
  end

  // link block: known samples and a frame marker every 12 cycles once the resets are released
  always @(posedge clk_core) begin
    if (watching) begin
      core_cycle <= core_cycle + 1;
      in_frame <= (core_cycle % 12) == 5;
      in_valid <= '1;
      for (int word = 0; word < LANES; word++) begin
        in_data[12*word +: 12] <= 12'($urandom);
      end
    end
  end

  // One access of the four-phase handshake. Address, data and write flag are unknown outside it.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $fatal(1, "no acknowledge for address %h", address);
    end
    reg_req <= 1'b0;
    reg_we <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      $fatal(1, "acknowledge for address %h never fell", address);
    end
  endtask

  task automatic write_word(input logic [15:0] base, input int word, input logic [63:0] value);
    access(1'b1, base + 16'(2 * word), value[31:0]);
    access(1'b1, base + 16'(2 * word + 1), value[63:32]);
  endtask

  initial begin
    // both resets together for their minimum length, from an unknown start
    #3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    watching = 1'b1;
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #7;
    rst_core_n = 1'b1;
    #11;
    rst_reg_n = 1'b1;

    // one line over zones 0 and 1 of set 0, every lane on: start delay 2.0, slope 0.25
    for (int zone = 0; zone < 3; zone++) begin
      write_word(16'h2000, zone, {16'h4000, 48'd0});
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_word(16'h1000, slot, {6'd2, 16'd0, 42'd0});
    end
    access(1'b1, 16'h0004, 32'd0);
    access(1'b1, 16'h0005, 32'd0);
    access(1'b1, 16'h0006, 32'd2);
    access(1'b1, 16'h0007, 32'(2 ** LANES - 1));
    access(1'b1, 16'h0003, 32'd1);
    access(1'b1, 16'h0001, 32'd1);

    // the prologue waits for 42 locked frames; the first line then raises out_valid
    for (int cycle = 0; cycle < RUN_LIMIT && valid_cycles < RUN_AFTER_VALID; cycle++) begin
      @(posedge clk_core);
    end
    if (valid_lanes !== '1) begin
      fail($sformatf("out_valid rose only on lanes %b", valid_lanes));
    end

    // each reset alone in mid-traffic, at its minimum length, then an access straight after it
    @(posedge clk_reg);
    #7;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #7;
    rst_core_n = 1'b1;
    access(1'b0, 16'h0002, 32'd0);
    repeat (200) @(posedge clk_core);
    #7;
    rst_reg_n = 1'b0;
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    #7;
    rst_reg_n = 1'b1;
    access(1'b0, 16'h0000, 32'd0);
    repeat (200) @(posedge clk_core);

    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("reset_x: no unknown control output in %0d core cycles from the first reset, every lane valid in %0d",
             core_cycle, valid_cycles);
    $finish;
  end

endmodule
