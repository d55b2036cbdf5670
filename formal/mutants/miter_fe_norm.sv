// Original and mutated norm unit side by side, reset in the first cycle.
module miter_fe_norm (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic [95:0] coefficients,
  input logic [15:0] gain
);

  logic [15:0] gold_factor;
  logic [15:0] gate_factor;
  logic        first = 1'b1;
  logic [2:0]  gold_square_step;   // connected after flattening
  logic [2:0]  gate_square_step;
  logic [25:0] gold_norm;
  logic [25:0] gate_norm;

  fe_norm gold (.clk, .rst, .start, .coefficients, .gain, .factor (gold_factor));

  fe_norm_mutant gate (.clk, .rst, .start, .coefficients, .gain, .factor (gate_factor));

  state_equal u_state_equal (.clk);

  // RESET AND COMPARISON
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    assert (gold_factor == gate_factor);
  end

  // INVARIANTS
  // The mutant runs one step longer (7 where the original is back at 0), and the norm may differ
  // only outside the steps that sum it.
  always_comb begin
    assert (gate_square_step == gold_square_step || (gold_square_step == 3'd0 && gate_square_step == 3'd7));
    if (gold_square_step >= 3'd4) assert (gold_norm == gate_norm);
  end

endmodule
