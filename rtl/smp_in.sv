// Sample stream input: vector capture and tlast check.
module smp_in (
  input  logic        clk,
  input  logic [95:0] s_smp_tdata,
  input  logic        s_smp_tlast,
  output logic        s_smp_tready,
  input  logic        vector_take,
  input  logic        vector_last,
  output logic [95:0] samples,
  output logic        framing_error
);

  // The ready output is the vector handshake itself, because a sample beat only moves together
  // with its coefficient beat.
  assign s_smp_tready = vector_take;

  always_ff @(posedge clk) begin
    if (vector_take) begin
      samples <= s_smp_tdata;
    end
  end

  assign framing_error = vector_take & (s_smp_tlast != vector_last);

endmodule
