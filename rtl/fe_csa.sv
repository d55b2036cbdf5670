// Carry-save reduction of any number of rows to two, modulo 2^WIDTH.
module fe_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_one
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_reduce
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // One level of full adders, then the next level on the remaining rows
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x                = rows[3*g];
      assign y                = rows[3*g+1];
      assign z                = rows[3*g+2];
      assign reduced[2*g]     = x ^ y ^ z;
      assign reduced[2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign reduced[2*GROUPS + r] = rows[3*GROUPS + r];
    end

    fe_csa #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
