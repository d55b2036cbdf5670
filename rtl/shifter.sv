// Cyclic rotation of LANES posteriors by any amount below LANES, registered per lane.
module shifter #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 enable,    // clock gate of the output registers, held open in reset
  input  logic                 scan_en,
  input  logic [8*LANES-1:0]   word_in,
  input  logic [4:0]           amount,    // lane t receives lane (t + amount) mod LANES
  input  logic [4:0]           keep,      // complement of amount, from its own register
  output logic [8*LANES-1:0]   word_out
);

  // ROTATION NETWORK
  // Level s rotates by 2^s mod LANES, so any LANES works, not only powers of two.
  // The amount comes in both polarities from separate registers, so that every
  // level maps to one AO22 a bit (ASAP7 has no multiplexer cell).
  logic [8*LANES-1:0] level [6];

  assign level[0] = word_in;

  for (genvar s = 0; s < 5; s++) begin : g_level
    logic [8*LANES-1:0] rotated_level;

    for (genvar t = 0; t < LANES; t++) begin : g_mux
      assign rotated_level[8*t +: 8] = level[s][8*((t + (1 << s)) % LANES) +: 8];
    end

    assign level[s+1] = (rotated_level & {8*LANES{amount[s]}}) | (level[s] & {8*LANES{keep[s]}});
  end

  // OUTPUT REGISTERS
  logic word_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    logic [7:0] rotated;

    always_ff @(posedge word_clk)
      rotated <= level[5][8*t +: 8];

    assign word_out[8*t +: 8] = rotated;
  end

endmodule
