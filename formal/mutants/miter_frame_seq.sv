// Original and mutated frame sequencer side by side, reset in the first cycle.
module miter_frame_seq #(
  parameter int LANES = 24
) (
  input logic clk,
  input logic rst,
  input logic s_smp_tvalid,
  input logic s_side_tvalid,
  input logic frame_start,
  input logic syndrome_done,
  input logic decode_start,
  input logic status_taken,
  input logic framing_error
);

  logic [11:0] gold_out;
  logic [11:0] gate_out;
  logic        first = 1'b1;

  frame_seq #(.LANES(LANES)) gold (
    .clk, .rst, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done, .decode_start,
    .status_taken, .framing_error,
    .phase_idle     (gold_out[0]),
    .phase_syndrome (gold_out[1]),
    .phase_load     (gold_out[2]),
    .phase_decode   (gold_out[3]),
    .load_start     (gold_out[4]),
    .vector_open    (gold_out[5]),
    .vector_ready   (gold_out[6]),
    .vector_take    (gold_out[7]),
    .vector_last    (gold_out[8]),
    .vector_core    (gold_out[9]),
    .oct_start      (gold_out[10]),
    .framing        (gold_out[11])
  );

  frame_seq_mutant #(.LANES(LANES)) gate (
    .clk, .rst, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done, .decode_start,
    .status_taken, .framing_error,
    .phase_idle     (gate_out[0]),
    .phase_syndrome (gate_out[1]),
    .phase_load     (gate_out[2]),
    .phase_decode   (gate_out[3]),
    .load_start     (gate_out[4]),
    .vector_open    (gate_out[5]),
    .vector_ready   (gate_out[6]),
    .vector_take    (gate_out[7]),
    .vector_last    (gate_out[8]),
    .vector_core    (gate_out[9]),
    .oct_start      (gate_out[10]),
    .framing        (gate_out[11])
  );

  state_equal u_state_equal (.clk);

  // RESET AND COMPARISON
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    assert (gold_out == gate_out);
  end

endmodule
