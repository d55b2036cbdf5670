// Octonion product p = c q, one component every two cycles.
module fe_oct (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               start_core,
  input  logic [95:0]        samples,
  input  logic [95:0]        coefficients,
  output logic               product_valid,
  output logic               product_core,
  output logic signed [26:0] product
);

  // Bit 8i+j is set when ei ej = -e(i xor j) for the multiplication table of the code.
  localparam logic [63:0] NEGATIVE = 64'hb2d8741eacc66a00;

  logic [95:0]        q_work;
  logic [95:0]        c_work;
  logic               core_work;
  logic               running;
  logic [3:0]         step;          // {component, half}
  logic [4:1]         token_valid;
  logic [4:1]         token_half;
  logic [4:1]         token_core;
  logic [3:0][25:0]   terms;
  logic [25:0]        terms_sum;
  logic [25:0]        terms_carry;
  logic [25:0]        four_terms;
  logic signed [25:0] term_sum;
  logic signed [25:0] first_half;
  logic [26:0]        component;

  // WORKING COPY
  always_ff @(posedge clk) begin
    if (start) begin
      q_work    <= samples;
      c_work    <= coefficients;
      core_work <= start_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step    <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 4'd0;
    end else if (running) begin
      running <= step != 4'd15;
      step    <= step + 4'd1;
    end
  end

  // OPERANDS AND MULTIPLIERS
  // Multiplier m takes c_i and q_j with i = 4 half + m and j = i xor k for component k.
  for (genvar m = 0; m < 4; m++) begin : g_mul
    logic [2:0]         row;
    logic [2:0]         column;
    logic signed [11:0] operand_c;
    logic signed [12:0] operand_q;
    logic signed [23:0] term;

    assign row    = {step[0], 2'(m)};
    assign column = row ^ step[3:1];

    always_ff @(posedge clk) begin
      operand_c <= c_work[12*row +: 12];
      if (NEGATIVE[{row, column}]) begin
        operand_q <= -{q_work[12*column + 11], q_work[12*column +: 12]};
      end else begin
        operand_q <= {q_work[12*column + 11], q_work[12*column +: 12]};
      end
    end

    fe_mul u_mul (
      .clk     (clk),
      .a       (operand_c),
      .b       (operand_q),
      .product (term)
    );
  end

  // PIPELINE TOKENS
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[3:1], running};
    end
  end

  always_ff @(posedge clk) begin
    token_half <= {token_half[3:1], step[0]};
    token_core <= {token_core[3:1], core_work};
  end

  // SUMS
  for (genvar m = 0; m < 4; m++) begin : g_term
    assign terms[m] = 26'(g_mul[m].term);
  end

  fe_csa #(
    .ROWS  (4),
    .WIDTH (26)
  ) u_terms (
    .rows  (terms),
    .sum   (terms_sum),
    .carry (terms_carry)
  );

  fe_add #(
    .WIDTH (26)
  ) u_terms_add (
    .a        (terms_sum),
    .b        (terms_carry),
    .carry_in (1'b0),
    .sum      (four_terms)
  );

  always_ff @(posedge clk) begin
    term_sum <= four_terms;
  end

  fe_add #(
    .WIDTH (27)
  ) u_halves_add (
    .a        (27'(first_half)),
    .b        (27'(term_sum)),
    .carry_in (1'b0),
    .sum      (component)
  );

  always_ff @(posedge clk) begin
    if (token_valid[4] && !token_half[4]) begin
      first_half <= term_sum;
    end
    if (token_valid[4] && token_half[4]) begin
      product      <= component;
      product_core <= token_core[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= token_valid[4] & token_half[4];
    end
  end

endmodule
