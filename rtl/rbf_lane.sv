module rbf_lane
  import rbf_pkg::*;
(
  input  logic           clk_shared,
  input  logic           clk_lane,
  input  logic           rst_n,
  input  logic           test_mode,
  input  frame_context_t frame,
  input  slot_update_t   update,
  input  logic [11:0]    in_data,
  input  logic           in_valid,
  input  logic [8:0]     skew,
  input  logic           lane_enable,
  output logic           gate_enable,
  output logic [8:0]     ring_write_address,
  output logic [11:0]    ring_write_data,
  output logic           ring_read_enable,
  output logic [8:0]     ring_read_address,
  input  logic [15:0]    ring_read_data,
  output logic [15:0]    out_sample,
  output logic           out_valid
);

  // lane clock edges from the step to the saturated sample
  localparam int STAGES = 8;

  logic             enable_request;
  logic             run;
  logic             any_slot_enable;
  logic             step_valid;
  logic             step_read;
  logic [3:0]       step_phase;
  logic             step_active;
  logic             step_shift;
  logic [5:0]       step_time;
  logic [5:0]       step_whole;
  logic [15:0]      step_fraction;
  logic [11:0]      sample;
  logic [17:0]      g1;
  logic [17:0]      g2;
  logic [17:0]      g3;
  logic [3:0][11:0] taps;

  logic [3:0]        phase_q [3];
  logic [2:0]        active_q;
  logic [2:0]        shift_q;
  logic [STAGES-1:1] valid_q;

  ring_write u_write (
    .clk           (clk_shared),
    .rst_n         (rst_n),
    .phase         (frame.phase),
    .frame_index   (frame.index),
    .skew          (skew),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data)
  );

  lane_run #(
    .DRAIN_CYCLES (STAGES)
  ) u_run (
    .clk             (clk_shared),
    .rst_n           (rst_n),
    .frame_start     (frame.start),
    .realign         (frame.realign),
    .zone_take       (frame.zone_take),
    .lane_enable     (lane_enable),
    .any_slot_enable (any_slot_enable),
    .enable_request  (enable_request),
    .run             (run),
    .gate_enable     (gate_enable)
  );

  slot_step u_step (
    .clk_shared      (clk_shared),
    .clk_lane        (clk_lane),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .phase           (frame.phase),
    .expected        (frame.expected),
    .realign         (frame.realign),
    .realign_frame   (frame.realign_frame),
    .zone_frame      (frame.zone_frame),
    .ready           (frame.ready),
    .frame_index     (frame.index),
    .update          (update),
    .run             (run),
    .enable_request  (enable_request),
    .any_slot_enable (any_slot_enable),
    .step_valid      (step_valid),
    .step_read       (step_read),
    .step_phase      (step_phase),
    .step_active     (step_active),
    .step_shift      (step_shift),
    .step_time       (step_time),
    .step_whole      (step_whole),
    .step_fraction   (step_fraction)
  );

  ring_read u_read (
    .clk_shared   (clk_shared),
    .clk_lane     (clk_lane),
    .rst_n        (rst_n),
    .step_read    (step_read),
    .step_phase   (step_phase),
    .step_time    (step_time),
    .step_whole   (step_whole),
    .read_enable  (ring_read_enable),
    .read_address (ring_read_address),
    .read_data    (ring_read_data),
    .sample       (sample)
  );

  fraction_powers u_powers (
    .clk      (clk_lane),
    .fraction (step_fraction),
    .g1       (g1),
    .g2       (g2),
    .g3       (g3)
  );

  // step tags, aligned with the read data
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        phase_q[i] <= 4'd0;
      end
      active_q <= '0;
      shift_q <= '0;
    end else begin
      phase_q[0] <= step_phase;
      phase_q[1] <= phase_q[0];
      phase_q[2] <= phase_q[1];
      active_q <= {active_q[1:0], step_active};
      shift_q <= {shift_q[1:0], step_shift};
    end
  end

  slot_window u_window (
    .clk       (clk_lane),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .phase     (phase_q[2]),
    .active    (active_q[2]),
    .shift     (shift_q[2]),
    .sample    (sample),
    .taps      (taps)
  );

  farrow u_farrow (
    .clk    (clk_lane),
    .taps   (taps),
    .g1     (g1),
    .g2     (g2),
    .g3     (g3),
    .sample (out_sample)
  );

  // output valid, on the free clock so that a stopped lane shows no valid sample
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-2:1], step_valid};
      out_valid <= valid_q[STAGES-1];
    end
  end

endmodule
