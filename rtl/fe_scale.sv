// Rounded and saturated scaling of the octonion components into LLRs.
module fe_scale (
  input  logic               clk,
  input  logic               rst,
  input  logic               product_valid,
  input  logic               product_core,
  input  logic signed [26:0] product,
  input  logic [15:0]        factor,
  output logic               llr_valid,
  output logic               llr_core,
  output logic signed [7:0]  llr
);

  logic [3:1]        stage_valid;
  logic [3:1]        stage_core;
  logic [3:1]        stage_negative;
  logic [26:0]       absolute;
  logic [25:0]       magnitude;
  logic [15:0]       factor_hold;
  logic [15:0][41:0] rows;
  logic [41:0]       row_sum;
  logic [41:0]       row_carry;
  logic [41:0]       sum_q;
  logic [41:0]       carry_q;
  logic [2:0][41:0]  round_rows;
  logic [41:0]       round_sum;
  logic [41:0]       round_carry;
  logic [41:0]       total;
  logic [17:0]       rounded;
  logic              over;
  logic [6:0]        limit;
  logic [6:0]        clipped;

  // TOKENS
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      llr_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], product_valid};
      llr_valid   <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_core     <= {stage_core[2:1], product_core};
    stage_negative <= {stage_negative[2:1], product[26]};
  end

  // MAGNITUDE
  fe_add #(
    .WIDTH (27)
  ) u_absolute (
    .a        (product ^ {27{product[26]}}),
    .b        ('0),
    .carry_in (product[26]),
    .sum      (absolute)
  );

  // The factor travels with its component, because the next vector's division replaces it
  // right after the product stage of this vector's last component.
  always_ff @(posedge clk) begin
    magnitude   <= absolute[25:0];
    factor_hold <= factor;
  end

  // PRODUCT, PARTIAL PRODUCTS TO CARRY-SAVE
  for (genvar j = 0; j < 16; j++) begin : g_row
    assign rows[j] = factor_hold[j] ? 42'(magnitude) << j : '0;
  end

  fe_csa #(
    .ROWS  (16),
    .WIDTH (42)
  ) u_csa (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    sum_q   <= row_sum;
    carry_q <= row_carry;
  end

  // ROUNDING, HALF AWAY FROM ZERO ON THE MAGNITUDE
  assign round_rows[0] = sum_q;
  assign round_rows[1] = carry_q;
  assign round_rows[2] = 42'h0000080_0000;

  fe_csa #(
    .ROWS  (3),
    .WIDTH (42)
  ) u_round_csa (
    .rows  (round_rows),
    .sum   (round_sum),
    .carry (round_carry)
  );

  fe_add #(
    .WIDTH (42)
  ) u_round_add (
    .a        (round_sum),
    .b        (round_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    rounded <= total[41:24];
  end

  // SATURATION AND SIGN
  assign limit   = stage_core[3] ? 7'd127 : 7'd31;
  assign over    = stage_core[3] ? |rounded[17:7] : |rounded[17:5];
  assign clipped = over ? limit : rounded[6:0];

  always_ff @(posedge clk) begin
    llr      <= stage_negative[3] ? -$signed({1'b0, clipped}) : $signed({1'b0, clipped});
    llr_core <= stage_core[3];
  end

endmodule
