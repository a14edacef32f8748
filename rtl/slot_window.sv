module slot_window
  import rbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       phase,
  input  logic             active,
  input  logic             shift,
  input  logic [11:0]      sample,
  output logic [3:0][11:0] taps
);

  localparam int N = SLOTS_PER_LANE;

  logic [3:0][11:0] window_q [N];
  logic [3:0][11:0] window;
  logic [3:0][11:0] next_taps;

  always_comb begin
    window = '0;
    for (int i = 0; i < N; i++) begin
      if (phase == 4'(i)) begin
        window = window_q[i];
      end
    end
  end

  // tap 0 is the newest sample
  assign next_taps = shift ? {window[2:0], sample} : window;

  // cleared by reset, so that the outputs after a line's first load do not depend on the state
  // at power-up when a slot grows in every step of its run-up zone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        window_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (active && shift && phase == 4'(i)) begin
          window_q[i] <= next_taps;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    taps <= next_taps;
  end

endmodule
