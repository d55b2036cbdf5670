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

  logic [3:1]  stage_valid;
  logic [3:1]  stage_core;
  logic [3:1]  stage_negative;
  logic [25:0] magnitude;
  logic [15:0] factor_hold;
  logic [33:0] upper;          // magnitude * factor[15:8]
  logic [33:0] lower;          // magnitude * factor[7:0]
  logic [41:0] total;
  logic [17:0] rounded;
  logic [6:0]  limit;
  logic [6:0]  clipped;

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
  // The factor is copied here because the next vector's division replaces it one cycle after
  // the last component of this vector arrives.
  always_ff @(posedge clk) begin
    magnitude   <= product[26] ? 26'(-product) : 26'(product);
    factor_hold <= factor;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    upper <= magnitude * factor_hold[15:8];
    lower <= magnitude * factor_hold[7:0];
  end

  // ROUNDING, HALF AWAY FROM ZERO ON THE MAGNITUDE
  assign total = {upper, 8'd0} + 42'(lower) + 42'h0000080_0000;

  always_ff @(posedge clk) begin
    rounded <= total[41:24];
  end

  // SATURATION AND SIGN
  assign limit   = stage_core[3] ? 7'd127 : 7'd31;
  assign clipped = (rounded > 18'(limit)) ? limit : rounded[6:0];

  always_ff @(posedge clk) begin
    llr      <= stage_negative[3] ? -$signed({1'b0, clipped}) : $signed({1'b0, clipped});
    llr_core <= stage_core[3];
  end

endmodule
