// Signed 12 x 13 multiplier in two pipeline stages.
module fe_mul (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [12:0] b,
  output logic signed [23:0] product
);

  // Rows 0 to 11 are a 2^j where b[j] is set. Bit 12 of b weighs -2^12, so its row holds the
  // inverted multiplicand and row 13 the +1 that completes the negation.
  logic [13:0][23:0] rows;
  logic [23:0]       row_sum;
  logic [23:0]       row_carry;
  logic [23:0]       sum_q;
  logic [23:0]       carry_q;
  logic [23:0]       extended;
  logic [23:0]       total;

  assign extended = {{12{a[11]}}, a};

  for (genvar j = 0; j < 12; j++) begin : g_row
    assign rows[j] = b[j] ? extended << j : '0;
  end
  assign rows[12] = b[12] ? ~extended << 12 : '0;
  assign rows[13] = b[12] ? 24'h001000 : '0;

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
