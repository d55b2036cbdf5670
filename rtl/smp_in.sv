// Sample stream input: vector capture and tlast check.
module smp_in (
  input  logic        clk,
  input  logic        stage_n,
  input  logic [95:0] s_smp_tdata,
  input  logic        s_smp_tlast,
  output logic        s_smp_tready,
  input  logic        vector_open,
  input  logic        vector_take,
  input  logic        vector_last,
  output logic [95:0] samples,
  output logic        framing_error
);

  assign s_smp_tready = stage_n & vector_open;

  // Captured on the ready flop alone, which is high only while both tvalid inputs are.
  always_ff @(posedge clk) begin
    if (vector_open) begin
      samples <= s_smp_tdata;
    end
  end

  // Registered next to the port; the framing flag takes it one cycle after the beat.
  always_ff @(posedge clk) begin
    framing_error <= vector_take & (s_smp_tlast != vector_last);
  end

endmodule
