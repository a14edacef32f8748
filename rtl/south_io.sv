module south_io
  import rbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [12*LANES-1:0]   in_data,
  input  logic [LANES-1:0]      in_valid,
  input  logic                  in_frame,
  output logic [12*LANES-1:0]   lane_in_data,
  output logic [LANES-1:0]      lane_in_valid,
  output logic                  frame,

  input  logic [16*LANES-1:0]   lane_out_data,
  input  logic [LANES-1:0]      lane_out_valid,
  output logic [16*LANES-1:0]   out_data,
  output logic [LANES-1:0]      out_valid
);

  // input registers
  always_ff @(posedge clk)
    lane_in_data <= in_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_in_valid <= '0;
      frame <= 1'b0;
    end else begin
      lane_in_valid <= in_valid;
      frame <= in_frame;
    end

  // output registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= '0;
    end else begin
      out_data <= lane_out_data;
      out_valid <= lane_out_valid;
    end

endmodule
