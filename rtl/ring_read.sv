module ring_read
  import rbf_pkg::*;
(
  input  logic        clk_shared,
  input  logic        clk_lane,
  input  logic        rst_n,
  input  logic        step_read,
  input  logic [3:0]  step_phase,
  input  logic [5:0]  step_time,
  input  logic [5:0]  step_whole,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [15:0] read_data,
  output logic [11:0] sample
);

  logic [6:0]  offset;
  logic [5:0]  word;
  logic [1:0]  issued_q;
  logic [11:0] read_data_q;
  logic [3:0]  unused_read_data;

  // aligned time t - d + 1, kept in range also for the delay of 0 that a slot has before its
  // first load
  assign offset = {1'b0, step_time} + 7'd1 - {1'b0, step_whole};

  always_comb begin
    if (offset[6]) begin
      word = 6'(offset + 7'(RING_WORDS));
    end else if (offset >= 7'(RING_WORDS)) begin
      word = 6'(offset - 7'(RING_WORDS));
    end else begin
      word = offset[5:0];
    end
  end

  // read address
  always_ff @(posedge clk_lane) begin
    read_address <= slot_base(phase_channel(step_phase), phase_sample(step_phase)) + {3'd0, word};
  end

  // read enable and issue tags
  // The read enable drives the ring's pins, so the reset clears it at a clock edge, never between two.
  always_ff @(posedge clk_shared) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= step_read;
    end
  end

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 2'b00;
    end else begin
      issued_q <= {issued_q[0], read_enable};
    end
  end

  // the read data are registered at once, because the macro's clock to output leaves little of
  // the cycle
  always_ff @(posedge clk_lane) begin
    read_data_q <= read_data[11:0];
  end

  assign unused_read_data = read_data[15:12];

  // zero when no read was issued
  assign sample = issued_q[1] ? read_data_q : 12'd0;

endmodule
