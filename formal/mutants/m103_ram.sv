// Degree-one macro for the m103 proof: one tracked word, every other read a free value.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Both left undriven here. The job script connects probe to the address chosen by the miter,
  // and other becomes a free input, as the kit's model reads X after an idle cycle. They are
  // nets, since an undriven variable would read as a constant X.
  wire  [7:0]   probe;
  wire  [255:0] other;
  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == probe)
      word <= wd_in;
    rd_out <= (ce_in && addr_in == probe) ? word : other;
  end

endmodule
