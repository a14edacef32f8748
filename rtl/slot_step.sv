module slot_step
  import rbf_pkg::*;
(
  input  logic           clk_shared,
  input  logic           clk_lane,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic [3:0]     phase,
  input  logic [11:0]    expected,
  input  logic           realign,
  input  logic           realign_frame,
  input  logic           zone_frame,
  input  logic           ready,
  input  logic [5:0]     frame_index,
  input  slot_update_t   update,
  input  logic           run,
  input  logic           enable_request,
  output logic           any_slot_enable,
  output logic           step_valid,
  output logic           step_read,
  output logic [3:0]     step_phase,
  output logic           step_active,
  output logic           step_shift,
  output logic [5:0]     step_time,
  output logic [5:0]     step_whole,
  output logic [15:0]    step_fraction
);

  localparam int N = SLOTS_PER_LANE;

  typedef struct packed {
    logic [21:0] delay;
    logic [15:0] slope;
    logic [1:0]  hold;
  } slot_state_t;

  typedef struct packed {
    logic [21:0] delay;
    logic [15:0] slope;
  } slot_next_t;

  slot_state_t  state_q [N];
  slot_next_t   next_q [N];
  logic [N-1:0] load_q;
  logic [N-1:0] slot_enable_q;

  // slot at the current phase, which is phase 0 in a realignment and else the expected one
  slot_state_t state;
  slot_next_t  next;
  logic        load_flag;
  logic        slot_enable;

  always_comb begin
    state = state_q[0];
    next = next_q[0];
    load_flag = load_q[0];
    slot_enable = slot_enable_q[0];
    if (!realign) begin
      state = '0;
      next = '0;
      load_flag = 1'b0;
      slot_enable = 1'b0;
      for (int i = 0; i < N; i++) begin
        if (expected[i]) begin
          state = state_q[i];
          next = next_q[i];
          load_flag = load_q[i];
          slot_enable = slot_enable_q[i];
        end
      end
    end
  end

  // zone swap and delay growth
  logic        load;
  logic [15:0] slope;
  logic [5:0]  whole;
  logic        carry;
  logic [15:0] fraction_sum;
  logic        at_limit;
  logic        grew;
  logic [21:0] new_delay;
  logic [1:0]  new_hold;
  logic        new_slot_enable;

  assign load = zone_frame && load_flag;
  assign slope = zone_frame ? next.slope : state.slope;
  assign whole = state.delay[21:16];
  assign {carry, fraction_sum} = {1'b0, state.delay[15:0]} + {1'b0, slope};
  assign grew = !load && state.hold == 2'd0 && carry;
  assign new_slot_enable = load ? enable_request && ready : slot_enable;

  // D + slope stays below 41.0, so the limit at 40.0 only clears the fraction
  assign at_limit = whole == 6'd40 || (whole == 6'd39 && carry);

  always_comb begin
    if (load) begin
      new_delay = next.delay;
      new_hold = 2'd3;
    end else if (state.hold != 2'd0) begin
      new_delay = state.delay;
      new_hold = state.hold - 2'd1;
    end else begin
      new_delay = {whole + 6'(carry), at_limit ? 16'd0 : fraction_sum};
      new_hold = 2'd0;
    end
  end

  // slot state, one gate a slot below the lane gate
  // Each slot gate is also open in reset, as the lane gate is, so that a simulation that starts with the
  // reset already low still clocks the reset values in.
  for (genvar i = 0; i < N; i++) begin : u_state
    logic clk_slot;

    clock_gate u_gate (
      .clk         (clk_lane),
      .enable      (run && phase == 4'(i) || !rst_n),
      .test_enable (test_mode),
      .gclk        (clk_slot)
    );

    slot_state_t state_r;

    always_ff @(posedge clk_slot or negedge rst_n) begin
      if (!rst_n) begin
        state_r <= '{delay: 22'h010000, slope: 16'd0, hold: 2'd0};
      end else begin
        state_r <= '{delay: new_delay, slope: slope, hold: new_hold};
      end
    end

    assign state_q[i] = state_r;
  end

  // next values and output enables
  logic [3:0] update_phase;

  assign update_phase = 4'd3 * {2'd0, update.slot[1:0]} + {2'd0, update.slot[3:2]};
  assign any_slot_enable = |slot_enable_q;

  // next values, one gate a slot below the shared gate
  // The delay is taken with every update, not only with a load. It is read only at a load, and every
  // update rewrites the load flag, so a delay taken without a load is never used.
  for (genvar i = 0; i < N; i++) begin : u_next
    logic clk_slot;

    clock_gate u_gate (
      .clk         (clk_shared),
      .enable      (update.valid && update_phase == 4'(i) || !rst_n),
      .test_enable (test_mode),
      .gclk        (clk_slot)
    );

    slot_next_t next_r;

    always_ff @(posedge clk_slot or negedge rst_n) begin
      if (!rst_n) begin
        next_r <= '{delay: 22'h010000, slope: 16'd0};
      end else begin
        next_r <= '{delay: update.delay, slope: update.slope};
      end
    end

    assign next_q[i] = next_r;
  end

  // load flags and output enables; an update in the same cycle as the swap of its slot is kept for
  // the next swap
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= '0;
      slot_enable_q <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (run && load && phase == 4'(i)) begin
          load_q[i] <= 1'b0;
        end
        // a lane that does not run drops its loads at their phases in every frame, so a later start never takes
        // a load of an old line, also one that arrives after the last zone frame of a stop
        if (!run && phase == 4'(i)) begin
          load_q[i] <= 1'b0;
        end
        if (realign) begin
          load_q[i] <= 1'b0;
        end
        if (update.valid && update_phase == 4'(i)) begin
          load_q[i] <= update.load;
        end
        if (realign) begin
          slot_enable_q[i] <= 1'b0;
        end else if (run && load && phase == 4'(i)) begin
          slot_enable_q[i] <= new_slot_enable;
        end
      end
    end
  end

  // step results
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_read <= 1'b0;
    end else begin
      step_valid <= run && new_slot_enable && !realign_frame;
      step_read <= run && !realign_frame;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      step_phase <= 4'd0;
      step_active <= 1'b0;
      step_shift <= 1'b0;
    end else begin
      step_phase <= phase;
      step_active <= run;
      // the window holds at a growing step of a slot with valid outputs, and shifts in every other step,
      // so a slot's taps at its load are the reads of its last steps
      step_shift <= !grew || !slot_enable;
    end
  end

  always_ff @(posedge clk_lane) begin
    step_time <= frame_index;
    step_whole <= new_delay[21:16];
    step_fraction <= new_delay[15:0];
  end

endmodule
