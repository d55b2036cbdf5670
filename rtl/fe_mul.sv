// Signed 12 x 13 multiplier in two pipeline stages.
module fe_mul (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [12:0] b,
  output logic signed [23:0] product
);

  logic signed [18:0] upper;   // a * b[12:6]
  logic signed [18:0] lower;   // a * b[5:0]

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    upper <= a * $signed(b[12:6]);
    lower <= a * $signed({1'b0, b[5:0]});
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= (24'(upper) <<< 6) + 24'(lower);
  end

endmodule
