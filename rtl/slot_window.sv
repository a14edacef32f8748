module slot_window
  import rbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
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

  // one gate a slot, open at the slot's shifting steps and in reset
  // A slot shifts in every step while its slot_en is clear, so at its load every tap is a read of the
  // ring from its last steps. The reset clear only gives the windows a known state.
  for (genvar i = 0; i < N; i++) begin : u_slot
    logic clk_slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active && shift && phase == 4'(i) || !rst_n),
      .test_enable (test_mode),
      .gclk        (clk_slot)
    );

    logic [3:0][11:0] window_r;

    // A slot is clocked only in its own shifting step, so it shifts its own window. Taking the shared
    // next_taps instead would toggle the data pins of every slot's flops in every cycle.
    always_ff @(posedge clk_slot or negedge rst_n) begin
      if (!rst_n) begin
        window_r <= '0;
      end else begin
        window_r <= {window_r[2:0], sample};
      end
    end

    assign window_q[i] = window_r;
  end

  always_ff @(posedge clk) begin
    taps <= next_taps;
  end

endmodule
