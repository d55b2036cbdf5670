// Port list of dec_core for counting the rest of the block without it.
(* blackbox *)
module dec_core #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               decode_start,
  input  logic [8:0]         iterations,
  input  logic [11:0]        circulants,
  output logic               decoding,
  input  logic               post_load_valid,
  input  logic [5:0]         post_load_column,
  input  logic [8*LANES-1:0] post_load_data,
  input  logic               deg1_valid,
  input  logic               deg1_write,
  input  logic [7:0]         deg1_address,
  input  logic [511:0]       deg1_wdata,
  output logic               deg1_rvalid,
  output logic [511:0]       deg1_rdata,
  input  logic               table_valid,
  input  logic               table_write,
  input  logic [10:0]        table_index,
  input  logic [11:0]        table_wfields,
  output logic               table_done,
  output logic [11:0]        table_rfields,
  output logic               column_valid,
  output logic [LANES-1:0]   column_bits,
  input  logic               column_ready,
  output logic [3:0]         error_code,
  output logic [8:0]         error_layer,
  output logic [8:0]         iterations_done
);
endmodule
