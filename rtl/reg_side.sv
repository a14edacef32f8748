module reg_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_data;
  logic        ack_seen;
  logic        start;
  logic        done;

  // port registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) port_request <= 1'b0;
    else port_request <= reg_req;

  always_ff @(posedge clk) begin
    port_write <= reg_we;
    port_address <= reg_addr;
    port_data <= reg_wdata;
  end

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // A new request waits for the core's acknowledge of the previous one to fall, and neither a
  // request nor an acknowledge passes while the copy of the core reset is asserted.
  assign start = port_request && !request && !reg_ack && !ack_seen && core_reset_n;
  assign done = request && ack_seen && core_reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) request <= 1'b1;
      else if (done) request <= 1'b0;

      if (done) reg_ack <= 1'b1;
      else if (!port_request) reg_ack <= 1'b0;
    end

  // command held for the core
  always_ff @(posedge clk)
    if (start) begin
      command_write <= port_write;
      command_address <= port_address;
      command_data <= port_data;
    end

  // read data capture
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_rdata <= '0;
    else if (done) reg_rdata <= core_read_data;

endmodule
