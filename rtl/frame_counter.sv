module frame_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       marker,
  output logic [3:0] phase,
  output logic       frame_start,
  output logic       realign,
  output logic       locked,
  output logic       misplaced
);

  logic [3:0] expected;
  logic [3:0] candidate;
  logic [1:0] candidate_count;
  logic       candidate_repeat;

  assign misplaced = marker && locked && expected != 4'd0;
  assign candidate_repeat = candidate_count != 2'd0 && candidate == expected;
  assign realign = marker && (!locked || (misplaced && candidate_repeat && candidate_count == 2'd2));
  assign phase = realign ? 4'd0 : expected;
  assign frame_start = phase == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 4'd0;
      locked <= 1'b0;
    end else begin
      expected <= phase == 4'd11 ? 4'd0 : phase + 4'd1;
      locked <= locked || marker;
    end
  end

  // realignment candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 4'd0;
      candidate_count <= 2'd0;
    end else if (realign || (marker && !misplaced)) begin
      candidate_count <= 2'd0;
    end else if (misplaced && candidate_repeat) begin
      candidate_count <= candidate_count + 2'd1;
    end else if (misplaced) begin
      candidate <= expected;
      candidate_count <= 2'd1;
    end else if (candidate_repeat) begin
      candidate_count <= 2'd0;
    end
  end

endmodule
