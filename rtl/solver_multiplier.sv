// Signed 17 x 17 multiplier in two stages, split on the second operand
module solver_multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  // partial products
  logic signed [25:0] high_part;
  logic signed [25:0] low_part;

  always_ff @(posedge clk) begin
    high_part <= a * $signed(b[16:8]);
    low_part <= a * $signed({1'b0, b[7:0]});
  end

  // sum
  always_ff @(posedge clk) begin
    product <= (34'(high_part) <<< 8) + 34'(low_part);
  end

endmodule
