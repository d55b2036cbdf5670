// Kogge-Stone adder with carry in.
module fe_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half;
  // Kept, so that the mapper cannot fold the prefix tree back into a ripple chain.
  (* keep *) logic [WIDTH-1:0] gen [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] prop [LEVELS+1];

  // Written out because the synthesis maps a plain + to a ripple-carry chain.
  assign half    = a ^ b;
  assign prop[0] = half;
  assign gen[0]  = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry_in};

  // PREFIX TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign gen[level][i]  = gen[level-1][i] | (prop[level-1][i] & gen[level-1][i-SPAN]);
        assign prop[level][i] = prop[level-1][i] & prop[level-1][i-SPAN];
      end else begin : g_pass
        assign gen[level][i]  = gen[level-1][i];
        assign prop[level][i] = prop[level-1][i];
      end
    end
  end

  if (WIDTH > 1) begin : g_sum
    assign sum = half ^ {gen[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_sum_bit
    assign sum = half ^ carry_in;
  end

endmodule
