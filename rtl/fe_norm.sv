// Squared norm of the quadratures and the gain-over-norm division.
module fe_norm (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [95:0] samples,
  input  logic [15:0] gain,
  output logic [15:0] factor
);

  logic [2:0]         square_step;   // 1 to 4 select, 3 to 6 accumulate
  logic [4:0]         divide_step;   // 1 to 16
  logic [1:0]         pair;
  logic signed [11:0] q_even;
  logic signed [11:0] q_odd;
  logic signed [23:0] square_even;
  logic signed [23:0] square_odd;
  logic [25:0]        norm;
  logic [25:0]        divisor;
  logic [25:0]        remainder;
  logic [15:0]        quotient;
  logic               saturate;
  logic [26:0]        doubled;
  logic [27:0]        difference;
  logic               quotient_bit;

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
  assign pair   = 2'(square_step - 3'd1);
  assign q_even = samples[24*pair +: 12];
  assign q_odd  = samples[24*pair + 12 +: 12];

  fe_mul u_square_even (
    .clk     (clk),
    .a       (q_even),
    .b       ({q_even[11], q_even}),
    .product (square_even)
  );

  fe_mul u_square_odd (
    .clk     (clk),
    .a       (q_odd),
    .b       ({q_odd[11], q_odd}),
    .product (square_odd)
  );

  always_ff @(posedge clk) begin
    if (square_step == 3'd3) begin
      norm <= 26'(square_even[22:0]) + 26'(square_odd[22:0]);
    end else if (square_step >= 3'd4) begin
      norm <= norm + 26'(square_even[22:0]) + 26'(square_odd[22:0]);
    end
  end

  // RESTORING DIVISION
  // The first step reads the gain and the fresh norm directly, so that the factor is ready
  // 23 cycles after the vector is taken, one cycle before the first product needs it.
  assign doubled      = (divide_step == 5'd1) ? {10'd0, gain, 1'b0} : {remainder, 1'b0};
  assign difference   = {1'b0, doubled} - {2'b00, (divide_step == 5'd1) ? norm : divisor};
  assign quotient_bit = ~difference[27];

  always_ff @(posedge clk) begin
    if (divide_step != 5'd0) begin
      remainder <= quotient_bit ? difference[25:0] : doubled[25:0];
      quotient  <= {quotient[14:0], quotient_bit};
    end
    if (divide_step == 5'd1) begin
      divisor  <= norm;
      saturate <= {10'd0, gain} >= norm;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_step == 5'd16) begin
      factor <= saturate ? 16'hffff : {quotient[14:0], quotient_bit};
    end
  end

endmodule
