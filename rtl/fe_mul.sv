// Signed 12 x 13 multiplier in two pipeline stages.
module fe_mul (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [12:0] b,
  output logic signed [23:0] product
);

  // Rows are 12 bits wide instead of sign-extended. The row of b[j] holds a with its sign bit
  // inverted, which adds 2^(11+j). The row of the sign bit of b holds a with the other 11 bits
  // inverted, which is -a less 1 plus 2^11. The constant row 0x001800 takes all of these
  // offsets back modulo 2^24.
  logic [13:0][23:0] rows;
  logic [23:0]       row_sum;
  logic [23:0]       row_carry;
  logic [23:0]       sum_q;
  logic [23:0]       carry_q;
  logic [23:0]       total;

  for (genvar j = 0; j < 12; j++) begin : g_row
    assign rows[j] = 24'({~(b[j] & a[11]), b[j] ? a[10:0] : 11'd0}) << j;
  end
  assign rows[12] = 24'({b[12] & a[11], b[12] ? ~a[10:0] : 11'h7ff}) << 12;
  assign rows[13] = 24'h001800;

  // PARTIAL PRODUCTS TO CARRY-SAVE
  fe_csa #(
    .ROWS  (14),
    .WIDTH (24)
  ) u_csa (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    sum_q   <= row_sum;
    carry_q <= row_carry;
  end

  // FINAL SUM
  fe_add #(
    .WIDTH (24)
  ) u_add (
    .a        (sum_q),
    .b        (carry_q),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
