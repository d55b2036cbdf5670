// Two-stage box-plus with the correction table, on sign-and-magnitude operands.
module box_plus #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int Y_WIDTH = 8
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,   // {sign, magnitude}
  input  logic [B_WIDTH-1:0] b,
  output logic [Y_WIDTH-1:0] y    // {sign, magnitude}, one cycle after a and b
);

  localparam int S_WIDTH = (A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH);
  localparam int M_WIDTH = Y_WIDTH - 1;

  logic [S_WIDTH-1:0] magnitude_a;
  logic [S_WIDTH-1:0] magnitude_b;

  assign magnitude_a = S_WIDTH'(a[A_WIDTH-2:0]);
  assign magnitude_b = S_WIDTH'(b[B_WIDTH-2:0]);

  // STAGE 1: MINIMUM AND CORRECTIONS
  // One subtractor gives both the minimum and the class of the difference, and
  // the correction of the sum needs only the low four bits of each magnitude.
  logic signed [S_WIDTH-1:0] difference;
  logic                      a_smaller;
  logic [M_WIDTH-1:0]        minimum;
  logic [1:0]                correction_difference;
  logic [4:0]                low_sum;
  logic                      sum_large;
  logic [1:0]                correction_sum;

  always_comb begin
    difference = magnitude_a - magnitude_b;
    a_smaller = difference[S_WIDTH-1];
    minimum = a_smaller ? magnitude_a[M_WIDTH-1:0] : magnitude_b[M_WIDTH-1:0];

    if (difference == 0)
      correction_difference = 2'd3;
    else if (difference >= -3 && difference <= 3)
      correction_difference = 2'd2;
    else if (difference >= -8 && difference <= 8)
      correction_difference = 2'd1;
    else
      correction_difference = 2'd0;

    low_sum = {1'b0, magnitude_a[3:0]} + {1'b0, magnitude_b[3:0]};
    sum_large = (magnitude_a[S_WIDTH-1:4] != 0) || (magnitude_b[S_WIDTH-1:4] != 0);
    if (magnitude_a == 0 && magnitude_b == 0)
      correction_sum = 2'd3;
    else if (!sum_large && low_sum <= 5'd3)
      correction_sum = 2'd2;
    else if (!sum_large && low_sum <= 5'd8)
      correction_sum = 2'd1;
    else
      correction_sum = 2'd0;
  end

  logic               stage_negative;
  logic [M_WIDTH-1:0] stage_minimum;
  logic [1:0]         stage_reduction;

  // The sum never has the larger correction, so the reduction is 0 to 3.
  always_ff @(posedge clk) begin
    stage_negative <= a[A_WIDTH-1] ^ b[B_WIDTH-1];
    stage_minimum <= minimum;
    stage_reduction <= correction_difference - correction_sum;
  end

  // STAGE 2: CORRECTED MAGNITUDE
  assign y = {stage_negative, (stage_minimum > M_WIDTH'(stage_reduction)) ? stage_minimum - M_WIDTH'(stage_reduction) : M_WIDTH'(0)};

endmodule
