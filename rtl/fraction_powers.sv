module fraction_powers (
  input  logic        clk,
  input  logic [15:0] fraction,
  output logic [17:0] g1,
  output logic [17:0] g2,
  output logic [17:0] g3
);

  function automatic logic [15:0] round_product(input logic [15:0] a, input logic [15:0] b);
    return 16'(({16'd0, a} * {16'd0, b} + 32'd32768) >> 16);
  endfunction

  // power / 6 in units of 2^-20
  function automatic logic [17:0] sixth(input logic [15:0] power);
    return 18'(({18'd0, power} * 34'd174763 + 34'd32768) >> 16);
  endfunction

  logic [15:0] fraction_q [4];
  logic [15:0] power2_q [2];
  logic [15:0] power3_q;

  // each power is formed as late as its product allows, to keep the delay flops few
  always_ff @(posedge clk) begin
    fraction_q[0] <= fraction;
    for (int i = 1; i < 4; i++) begin
      fraction_q[i] <= fraction_q[i-1];
    end
    power2_q[0] <= round_product(fraction_q[1], fraction_q[1]);
    power2_q[1] <= power2_q[0];
    power3_q <= round_product(power2_q[0], fraction_q[2]);
    g1 <= sixth(fraction_q[3]);
    g2 <= sixth(power2_q[1]);
    g3 <= sixth(power3_q);
  end

endmodule
