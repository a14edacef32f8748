module farrow (
  input  logic             clk,
  input  logic [3:0][11:0] taps,
  input  logic [17:0]      g1,
  input  logic [17:0]      g2,
  input  logic [17:0]      g3,
  output logic [15:0]      sample
);

  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic signed [15:0] p2;
  logic signed [15:0] p3;
  logic signed [15:0] c1_q;
  logic signed [15:0] c2_q;
  logic signed [14:0] c3_q;
  logic signed [11:0] p1_q [2];
  logic signed [32:0] product1_q;
  logic signed [32:0] product2_q;
  logic signed [32:0] product3_q;
  logic signed [18:0] sum_q;

  assign p0 = 16'($signed(taps[0]));
  assign p1 = 16'($signed(taps[1]));
  assign p2 = 16'($signed(taps[2]));
  assign p3 = 16'($signed(taps[3]));

  // coefficients
  always_ff @(posedge clk) begin
    c1_q <= 16'sd6 * p2 - 16'sd2 * p0 - 16'sd3 * p1 - p3;
    c2_q <= 16'sd3 * p0 - 16'sd6 * p1 + 16'sd3 * p2;
    c3_q <= 15'(16'sd3 * p1 - 16'sd3 * p2 - p0 + p3);
    p1_q[0] <= taps[1];
  end

  // products with the fraction powers, which arrive one cycle after the taps
  always_ff @(posedge clk) begin
    product1_q <= c1_q * $signed({1'b0, g1});
    product2_q <= c2_q * $signed({1'b0, g2});
    product3_q <= c3_q * $signed({1'b0, g3});
    p1_q[1] <= p1_q[0];
  end

  // sum with p1 in units of 2^-20, rounded to four fraction bits
  always_ff @(posedge clk) begin
    sum_q <= 19'((35'(product1_q) + 35'(product2_q) + 35'(product3_q)
      + 35'($signed({p1_q[1], 20'h08000}))) >>> 16);
  end

  // saturation
  always_ff @(posedge clk) begin
    if (sum_q > 19'sd32767) begin
      sample <= 16'h7fff;
    end else if (sum_q < -19'sd32768) begin
      sample <= 16'h8000;
    end else begin
      sample <= sum_q[15:0];
    end
  end

endmodule
