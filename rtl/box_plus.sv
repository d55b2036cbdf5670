// Two-stage box-plus with the correction table, result valid one cycle after the operands.
module box_plus #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int Y_WIDTH = 8
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [Y_WIDTH-1:0] y   // combinational from the stage register
);

  localparam int M_WIDTH = Y_WIDTH - 1;
  localparam int S_WIDTH = (A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH);

  function automatic logic [1:0] correction(input logic [S_WIDTH-1:0] x);
    if (x == 0)
      return 2'd3;
    else if (x < 4)
      return 2'd2;
    else if (x < 9)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  // STAGE 1: MAGNITUDES AND CORRECTIONS
  logic [A_WIDTH-1:0] negated_a;
  logic [B_WIDTH-1:0] negated_b;
  logic [A_WIDTH-2:0] magnitude_a;
  logic [B_WIDTH-2:0] magnitude_b;
  logic [S_WIDTH-1:0] sum;
  logic [S_WIDTH-1:0] difference;
  logic [M_WIDTH-1:0] minimum;

  always_comb begin
    negated_a = -a;
    negated_b = -b;
    magnitude_a = a[A_WIDTH-1] ? negated_a[A_WIDTH-2:0] : a[A_WIDTH-2:0];
    magnitude_b = b[B_WIDTH-1] ? negated_b[B_WIDTH-2:0] : b[B_WIDTH-2:0];
    sum = S_WIDTH'(magnitude_a) + S_WIDTH'(magnitude_b);
    if (S_WIDTH'(magnitude_a) < S_WIDTH'(magnitude_b)) begin
      difference = S_WIDTH'(magnitude_b) - S_WIDTH'(magnitude_a);
      minimum = M_WIDTH'(magnitude_a);
    end else begin
      difference = S_WIDTH'(magnitude_a) - S_WIDTH'(magnitude_b);
      minimum = M_WIDTH'(magnitude_b);
    end
  end

  logic               stage_negative;
  logic [M_WIDTH-1:0] stage_minimum;
  logic [1:0]         stage_correction_sum;
  logic [1:0]         stage_correction_difference;

  always_ff @(posedge clk) begin
    stage_negative <= a[A_WIDTH-1] ^ b[B_WIDTH-1];
    stage_minimum <= minimum;
    stage_correction_sum <= correction(sum);
    stage_correction_difference <= correction(difference);
  end

  // STAGE 2: CORRECTED MAGNITUDE AND SIGN
  // The sum never has the larger correction, so only the difference of the two
  // corrections (0 to 3) is taken off, and the result is clipped at zero.
  logic [1:0]         reduction;
  logic [M_WIDTH-1:0] magnitude;

  always_comb begin
    reduction = stage_correction_difference - stage_correction_sum;
    magnitude = (stage_minimum > M_WIDTH'(reduction)) ? stage_minimum - M_WIDTH'(reduction) : '0;
    y = stage_negative ? -Y_WIDTH'(magnitude) : Y_WIDTH'(magnitude);
  end

endmodule
