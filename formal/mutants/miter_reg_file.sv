// Original and mutated register file side by side, with the table port and register port contracts.
module miter_reg_file #(
  parameter int LANES = 24
) (
  input logic        clk,
  input logic        rst,
  input logic        access_start,
  input logic        access_write,
  input logic [15:0] access_address,
  input logic [31:0] access_wdata,
  input logic        frame_start,
  input logic        busy,
  input logic        status_taken,
  input logic [3:0]  status_error,
  input logic        table_done,
  input logic [11:0] table_rfields
);

  localparam int OUT_BITS = 1 + 32 + 1 + 9 + 16 + 12 + 1 + 16 + 1 + 1 + 11 + 12;

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] gate_out;
  logic                first = 1'b1;
  logic                access_pending;     // as reg_port's pending
  logic                table_outstanding;  // request taken by the table port, not yet done

  reg_file #(.LANES(LANES)) gold (
    .clk, .rst, .access_start, .access_write, .access_address, .access_wdata,
    .frame_start, .busy, .status_taken, .status_error, .table_done, .table_rfields,
    .access_done      (gold_out[0]),
    .access_rdata     (gold_out[32:1]),
    .enable           (gold_out[33]),
    .frame_iterations (gold_out[42:34]),
    .frame_gain       (gold_out[58:43]),
    .frame_circulants (gold_out[70:59]),
    .frame_dropped    (gold_out[71]),
    .frame_number     (gold_out[87:72]),
    .table_valid      (gold_out[88]),
    .table_write      (gold_out[89]),
    .table_index      (gold_out[100:90]),
    .table_wfields    (gold_out[112:101])
  );

  reg_file_mutant #(.LANES(LANES)) gate (
    .clk, .rst, .access_start, .access_write, .access_address, .access_wdata,
    .frame_start, .busy, .status_taken, .status_error, .table_done, .table_rfields,
    .access_done      (gate_out[0]),
    .access_rdata     (gate_out[32:1]),
    .enable           (gate_out[33]),
    .frame_iterations (gate_out[42:34]),
    .frame_gain       (gate_out[58:43]),
    .frame_circulants (gate_out[70:59]),
    .frame_dropped    (gate_out[71]),
    .frame_number     (gate_out[87:72]),
    .table_valid      (gate_out[88]),
    .table_write      (gate_out[89]),
    .table_index      (gate_out[100:90]),
    .table_wfields    (gate_out[112:101])
  );

  state_equal u_state_equal (.clk);

  // PORT CONTRACTS
  // The two assumptions are proved in reg_port.sby and table_port.sby. The one-request rule
  // that table_port.sby assumes is proved here on the original copy.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) begin
      access_pending    <= 1'b0;
      table_outstanding <= 1'b0;
    end else begin
      if (access_start)
        access_pending <= 1'b1;
      else if (gold_out[0])
        access_pending <= 1'b0;
      if (gold_out[88])
        table_outstanding <= 1'b1;
      else if (table_done)
        table_outstanding <= 1'b0;
    end
  end

  // RESET AND COMPARISON
  always_comb begin
    if (first) assume (rst);
    if (access_start) assume (!access_pending);
    if (table_done) assume (table_outstanding);
    assert (gold_out == gate_out);
    if (!first && gold_out[88]) assert (!table_outstanding);
  end

endmodule
