// Squared norm of the coefficients and the gain-over-norm division.
module fe_norm (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [95:0] coefficients,
  input  logic [15:0] gain,
  output logic [15:0] factor
);

  logic [2:0]         square_step;   // 1 to 4 select, 3 to 6 accumulate
  logic [4:0]         divide_step;   // 1 to 16
  logic [3:0]         pick;          // one-hot pair of coefficients, steps 1 to 4
  logic signed [11:0] c_even;
  logic signed [11:0] c_odd;
  logic signed [23:0] square_even;
  logic signed [23:0] square_odd;
  logic [25:0]        norm;
  logic [25:0]        divisor;
  logic [25:0]        remainder;
  logic [15:0]        quotient;
  logic               saturate;
  logic [2:0][25:0]   norm_rows;
  logic [25:0]        norm_sum;
  logic [25:0]        norm_carry;
  logic [25:0]        norm_next;
  logic               first;         // first division step
  logic [26:0]        doubled;
  logic [27:0]        difference;
  logic               quotient_bit;
  logic [26:0]        gain_less_norm;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      square_step <= 3'd0;
    end else if (start) begin
      square_step <= 3'd1;
    end else if (square_step == 3'd6) begin
      square_step <= 3'd0;
    end else if (square_step != 3'd0) begin
      square_step <= square_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
    end else begin
      first <= square_step == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_step <= 5'd0;
    end else if (square_step == 3'd6) begin
      divide_step <= 5'd1;
    end else if (divide_step == 5'd16) begin
      divide_step <= 5'd0;
    end else if (divide_step != 5'd0) begin
      divide_step <= divide_step + 5'd1;
    end
  end

  // SQUARES
  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= 4'd0;
    end else if (start) begin
      pick <= 4'b0001;
    end else begin
      pick <= {pick[2:0], 1'b0};
    end
  end

  always_comb begin
    c_even = '0;
    c_odd  = '0;
    for (int k = 0; k < 4; k++) begin
      c_even = c_even | (pick[k] ? coefficients[24*k +: 12] : 12'd0);
      c_odd  = c_odd | (pick[k] ? coefficients[24*k + 12 +: 12] : 12'd0);
    end
  end

  fe_mul u_square_even (
    .clk     (clk),
    .a       (c_even),
    .b       ({c_even[11], c_even}),
    .product (square_even)
  );

  fe_mul u_square_odd (
    .clk     (clk),
    .a       (c_odd),
    .b       ({c_odd[11], c_odd}),
    .product (square_odd)
  );

  assign norm_rows[0] = 26'(square_even[22:0]);
  assign norm_rows[1] = 26'(square_odd[22:0]);
  assign norm_rows[2] = (square_step == 3'd3) ? '0 : norm;

  fe_csa #(
    .ROWS  (3),
    .WIDTH (26)
  ) u_norm_csa (
    .rows  (norm_rows),
    .sum   (norm_sum),
    .carry (norm_carry)
  );

  fe_add #(
    .WIDTH (26)
  ) u_norm_add (
    .a        (norm_sum),
    .b        (norm_carry),
    .carry_in (1'b0),
    .sum      (norm_next)
  );

  always_ff @(posedge clk) begin
    if (square_step >= 3'd3) begin
      norm <= norm_next;
    end
  end

  // RESTORING DIVISION
  // The gain and the norm are loaded in the cycle in which the norm is summed, which is also
  // the last step of the previous division. That step needs only its quotient bit, so its
  // remainder is not kept, and the factor is ready 23 cycles after the vector is taken.
  assign doubled = {remainder, 1'b0};

  fe_add #(
    .WIDTH (28)
  ) u_step (
    .a        ({1'b0, doubled}),
    .b        (~{2'b00, divisor}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign quotient_bit = ~difference[27];

  fe_add #(
    .WIDTH (27)
  ) u_compare (
    .a        ({11'd0, gain}),
    .b        (~{1'b0, divisor}),
    .carry_in (1'b1),
    .sum      (gain_less_norm)
  );

  always_ff @(posedge clk) begin
    if (square_step == 3'd6) begin
      remainder <= 26'(gain);
      divisor   <= norm_next;
    end else if (divide_step != 5'd0) begin
      remainder <= quotient_bit ? difference[25:0] : doubled[25:0];
    end
    if (divide_step != 5'd0) begin
      quotient <= {quotient[14:0], quotient_bit};
    end
    if (first) begin
      saturate <= ~gain_less_norm[26];
    end
  end

  always_ff @(posedge clk) begin
    if (divide_step == 5'd16) begin
      factor <= saturate ? 16'hffff : {quotient[14:0], quotient_bit};
    end
  end

endmodule
