module ring_write
  import rbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  phase,
  input  logic [5:0]  frame_index,
  input  logic [8:0]  skew,
  input  logic [11:0] in_data,
  input  logic        in_valid,
  output logic [8:0]  write_address,
  output logic [11:0] write_data
);

  logic [1:0] channel;
  logic [2:0] channel_skew;
  logic [3:0] position;
  logic [6:0] aligned_time;
  logic [5:0] word;

  assign channel = phase_channel(phase);

  always_comb begin
    case (channel)
      2'd1: channel_skew = skew[5:3];
      2'd2: channel_skew = skew[8:6];
      default: channel_skew = skew[2:0];
    endcase
  end

  // a sample j with skew k goes to slot (j + k) mod 4 at aligned time f + (j + k) div 4
  assign position = {2'd0, phase_sample(phase)} + {1'b0, channel_skew};
  assign aligned_time = {1'b0, frame_index} + {5'd0, position[3:2]};
  assign word = aligned_time >= 7'(RING_WORDS) ? 6'(aligned_time - 7'(RING_WORDS)) : aligned_time[5:0];

  // these registers drive the ring's pins, so the reset clears them at a clock edge, never between two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      write_data <= 12'd0;
    end else begin
      write_address <= slot_base(channel, position[1:0]) + {3'd0, word};
      write_data <= in_valid ? in_data : 12'd0;
    end
  end

endmodule
