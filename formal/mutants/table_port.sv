// Table port of dec_ctrl: a done pulse only for a request that is outstanding.
module table_port #(
  parameter int LANES = 24
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 rst_stage_n,
  input logic                 scan_en,
  input logic                 decode_start,
  input logic [8:0]           iterations,
  input logic [11:0]          circulants,
  input logic                 post_load_valid,
  input logic [5:0]           post_load_column,
  input logic                 table_valid,
  input logic                 table_write,
  input logic [10:0]          table_index,
  input logic [11:0]          table_wfields,
  input logic [LANES-1:0]     unload_signs,
  input logic                 column_ready,
  input logic [11:0]          msg_read_fields
);

  logic table_done;
  logic table_outstanding;
  logic first = 1'b1;

  dec_ctrl #(.LANES(LANES)) u_dec_ctrl (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_ready, .msg_read_fields,
    .table_done (table_done),
    .decoding (), .lanes_enable (), .table_rfields (), .column_valid (), .column_bits (),
    .error_code (), .error_layer (), .iterations_done (), .msg_ce (), .msg_we (),
    .msg_address (), .msg_read_load (), .msg_write_fields (), .post_write_load (),
    .post_take_port (), .post_take_lanes (), .post_ce (), .post_we (), .post_address_0 (),
    .post_address_1 (), .post_word_select (), .d1_read (), .d1_address (), .shift_amount (),
    .shift_keep (), .rold_zero (), .q_load (), .push (), .f_load (), .f_init (),
    .f_init_half (), .step_select (), .step_seed (), .first_hold (), .post_push (),
    .post_select (), .msg_load (), .msg_take_first (), .msg_select ()
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst)
      table_outstanding <= 1'b0;
    else if (table_valid)
      table_outstanding <= 1'b1;
    else if (table_done)
      table_outstanding <= 1'b0;
  end

  // One request at a time, as proved on reg_file in m90.sby.
  always_comb begin
    if (first) assume (rst);
    if (table_valid) assume (!table_outstanding);
    if (!first) assert (!table_done || table_outstanding);
  end

endmodule
