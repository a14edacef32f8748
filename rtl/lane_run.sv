module lane_run #(
  parameter int DRAIN_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic realign,
  input  logic zone_take,
  input  logic lane_enable,
  input  logic any_slot_enable,
  output logic enable_request,
  output logic run,
  output logic gate_enable
);

  logic       enable_request_q;
  logic       run_q;
  logic [3:0] drain_q;

  // run is decided at phase 0 and held for the frame, after a realignment has cleared every slot_en
  assign enable_request = zone_take ? lane_enable : enable_request_q;
  assign run = frame_start ? enable_request || (any_slot_enable && !realign) : run_q;

  // the gate stays open until the last step of the frame has left the interpolator. It is also open
  // in reset, so that the lane's flops see the reset with a clock in simulations that start from zero
  assign gate_enable = run || drain_q != 4'd0 || !rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request_q <= 1'b0;
      run_q <= 1'b0;
      drain_q <= 4'd0;
    end else begin
      enable_request_q <= enable_request;
      run_q <= run;
      drain_q <= run ? 4'(DRAIN_CYCLES) : drain_q - 4'(drain_q != 4'd0);
    end
  end

endmodule
