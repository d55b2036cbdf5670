// Original and mutated decoder sequencer side by side, reset in the first cycle.
module miter_dec_ctrl #(
  parameter int LANES = 24,
  parameter int MSG_DEPTH = 10,
  parameter int POST_DEPTH = 6
) (
  input logic clk,
  input logic rst,
  input logic rst_stage_n,
  input logic scan_en,
  input logic decode_start,
  input logic [8:0] iterations,
  input logic [11:0] circulants,
  input logic post_load_valid,
  input logic [5:0] post_load_column,
  input logic table_valid,
  input logic table_write,
  input logic [10:0] table_index,
  input logic [11:0] table_wfields,
  input logic [LANES-1:0] unload_signs,
  input logic column_ready,
  input logic [11:0] msg_read_fields
);

  localparam int MP = $clog2(MSG_DEPTH);
  localparam int PP = $clog2(POST_DEPTH);

  logic gold_decoding;
  logic gate_decoding;
  logic gold_lanes_enable;
  logic gate_lanes_enable;
  logic gold_table_done;
  logic gate_table_done;
  logic [11:0] gold_table_rfields;
  logic [11:0] gate_table_rfields;
  logic gold_column_valid;
  logic gate_column_valid;
  logic [LANES-1:0] gold_column_bits;
  logic [LANES-1:0] gate_column_bits;
  logic [3:0] gold_error_code;
  logic [3:0] gate_error_code;
  logic [8:0] gold_error_layer;
  logic [8:0] gate_error_layer;
  logic [8:0] gold_iterations_done;
  logic [8:0] gate_iterations_done;
  logic gold_msg_ce;
  logic gate_msg_ce;
  logic gold_msg_we;
  logic gate_msg_we;
  logic [10:0] gold_msg_address;
  logic [10:0] gate_msg_address;
  logic gold_msg_read_load;
  logic gate_msg_read_load;
  logic [11:0] gold_msg_write_fields;
  logic [11:0] gate_msg_write_fields;
  logic gold_post_write_load;
  logic gate_post_write_load;
  logic gold_post_take_port;
  logic gate_post_take_port;
  logic gold_post_take_lanes;
  logic gate_post_take_lanes;
  logic [1:0] gold_post_ce;
  logic [1:0] gate_post_ce;
  logic [1:0] gold_post_we;
  logic [1:0] gate_post_we;
  logic [5:0] gold_post_address_0;
  logic [5:0] gate_post_address_0;
  logic [5:0] gold_post_address_1;
  logic [5:0] gate_post_address_1;
  logic [2:0] gold_post_word_select;
  logic [2:0] gate_post_word_select;
  logic gold_d1_read;
  logic gate_d1_read;
  logic [7:0] gold_d1_address;
  logic [7:0] gate_d1_address;
  logic [4:0] gold_shift_amount;
  logic [4:0] gate_shift_amount;
  logic [4:0] gold_shift_keep;
  logic [4:0] gate_shift_keep;
  logic gold_rold_zero;
  logic gate_rold_zero;
  logic gold_q_load;
  logic gate_q_load;
  logic [13:0] gold_push;
  logic [13:0] gate_push;
  logic gold_f_load;
  logic gate_f_load;
  logic gold_f_init;
  logic gate_f_init;
  logic gold_f_init_half;
  logic gate_f_init_half;
  logic [13:0] gold_step_select;
  logic [13:0] gate_step_select;
  logic gold_step_seed;
  logic gate_step_seed;
  logic gold_first_hold;
  logic gate_first_hold;
  logic [POST_DEPTH-1:0] gold_post_push;
  logic [POST_DEPTH-1:0] gate_post_push;
  logic [POST_DEPTH+2:0] gold_post_select;
  logic [POST_DEPTH+2:0] gate_post_select;
  logic [MSG_DEPTH-1:0] gold_msg_load;
  logic [MSG_DEPTH-1:0] gate_msg_load;
  logic [MSG_DEPTH-1:0] gold_msg_take_first;
  logic [MSG_DEPTH-1:0] gate_msg_take_first;
  logic [MSG_DEPTH-1:0] gold_msg_select;
  logic [MSG_DEPTH-1:0] gate_msg_select;
  logic first = 1'b1;

  dec_ctrl #(.LANES(LANES), .MSG_DEPTH(MSG_DEPTH), .POST_DEPTH(POST_DEPTH)) gold (
    .clk (clk),
    .rst (rst),
    .rst_stage_n (rst_stage_n),
    .scan_en (scan_en),
    .decode_start (decode_start),
    .iterations (iterations),
    .circulants (circulants),
    .post_load_valid (post_load_valid),
    .post_load_column (post_load_column),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_index (table_index),
    .table_wfields (table_wfields),
    .unload_signs (unload_signs),
    .column_ready (column_ready),
    .msg_read_fields (msg_read_fields),
    .decoding (gold_decoding),
    .lanes_enable (gold_lanes_enable),
    .table_done (gold_table_done),
    .table_rfields (gold_table_rfields),
    .column_valid (gold_column_valid),
    .column_bits (gold_column_bits),
    .error_code (gold_error_code),
    .error_layer (gold_error_layer),
    .iterations_done (gold_iterations_done),
    .msg_ce (gold_msg_ce),
    .msg_we (gold_msg_we),
    .msg_address (gold_msg_address),
    .msg_read_load (gold_msg_read_load),
    .msg_write_fields (gold_msg_write_fields),
    .post_write_load (gold_post_write_load),
    .post_take_port (gold_post_take_port),
    .post_take_lanes (gold_post_take_lanes),
    .post_ce (gold_post_ce),
    .post_we (gold_post_we),
    .post_address_0 (gold_post_address_0),
    .post_address_1 (gold_post_address_1),
    .post_word_select (gold_post_word_select),
    .d1_read (gold_d1_read),
    .d1_address (gold_d1_address),
    .shift_amount (gold_shift_amount),
    .shift_keep (gold_shift_keep),
    .rold_zero (gold_rold_zero),
    .q_load (gold_q_load),
    .push (gold_push),
    .f_load (gold_f_load),
    .f_init (gold_f_init),
    .f_init_half (gold_f_init_half),
    .step_select (gold_step_select),
    .step_seed (gold_step_seed),
    .first_hold (gold_first_hold),
    .post_push (gold_post_push),
    .post_select (gold_post_select),
    .msg_load (gold_msg_load),
    .msg_take_first (gold_msg_take_first),
    .msg_select (gold_msg_select)
  );

  dec_ctrl_mutant #(.LANES(LANES), .MSG_DEPTH(MSG_DEPTH), .POST_DEPTH(POST_DEPTH)) gate (
    .clk (clk),
    .rst (rst),
    .rst_stage_n (rst_stage_n),
    .scan_en (scan_en),
    .decode_start (decode_start),
    .iterations (iterations),
    .circulants (circulants),
    .post_load_valid (post_load_valid),
    .post_load_column (post_load_column),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_index (table_index),
    .table_wfields (table_wfields),
    .unload_signs (unload_signs),
    .column_ready (column_ready),
    .msg_read_fields (msg_read_fields),
    .decoding (gate_decoding),
    .lanes_enable (gate_lanes_enable),
    .table_done (gate_table_done),
    .table_rfields (gate_table_rfields),
    .column_valid (gate_column_valid),
    .column_bits (gate_column_bits),
    .error_code (gate_error_code),
    .error_layer (gate_error_layer),
    .iterations_done (gate_iterations_done),
    .msg_ce (gate_msg_ce),
    .msg_we (gate_msg_we),
    .msg_address (gate_msg_address),
    .msg_read_load (gate_msg_read_load),
    .msg_write_fields (gate_msg_write_fields),
    .post_write_load (gate_post_write_load),
    .post_take_port (gate_post_take_port),
    .post_take_lanes (gate_post_take_lanes),
    .post_ce (gate_post_ce),
    .post_we (gate_post_we),
    .post_address_0 (gate_post_address_0),
    .post_address_1 (gate_post_address_1),
    .post_word_select (gate_post_word_select),
    .d1_read (gate_d1_read),
    .d1_address (gate_d1_address),
    .shift_amount (gate_shift_amount),
    .shift_keep (gate_shift_keep),
    .rold_zero (gate_rold_zero),
    .q_load (gate_q_load),
    .push (gate_push),
    .f_load (gate_f_load),
    .f_init (gate_f_init),
    .f_init_half (gate_f_init_half),
    .step_select (gate_step_select),
    .step_seed (gate_step_seed),
    .first_hold (gate_first_hold),
    .post_push (gate_post_push),
    .post_select (gate_post_select),
    .msg_load (gate_msg_load),
    .msg_take_first (gate_msg_take_first),
    .msg_select (gate_msg_select)
  );

  state_equal u_state_equal (.clk);

  // RESET AND COMPARISON
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    assert (gold_decoding == gate_decoding);
    assert (gold_lanes_enable == gate_lanes_enable);
    assert (gold_table_done == gate_table_done);
    assert (gold_table_rfields == gate_table_rfields);
    assert (gold_column_valid == gate_column_valid);
    assert (gold_column_bits == gate_column_bits);
    assert (gold_error_code == gate_error_code);
    assert (gold_error_layer == gate_error_layer);
    assert (gold_iterations_done == gate_iterations_done);
    assert (gold_msg_ce == gate_msg_ce);
    assert (gold_msg_we == gate_msg_we);
    assert (gold_msg_address == gate_msg_address);
    assert (gold_msg_read_load == gate_msg_read_load);
    assert (gold_msg_write_fields == gate_msg_write_fields);
    assert (gold_post_write_load == gate_post_write_load);
    assert (gold_post_take_port == gate_post_take_port);
    assert (gold_post_take_lanes == gate_post_take_lanes);
    assert (gold_post_ce == gate_post_ce);
    assert (gold_post_we == gate_post_we);
    assert (gold_post_address_0 == gate_post_address_0);
    assert (gold_post_address_1 == gate_post_address_1);
    assert (gold_post_word_select == gate_post_word_select);
    assert (gold_d1_read == gate_d1_read);
    assert (gold_d1_address == gate_d1_address);
    assert (gold_shift_amount == gate_shift_amount);
    assert (gold_shift_keep == gate_shift_keep);
    assert (gold_rold_zero == gate_rold_zero);
    assert (gold_q_load == gate_q_load);
    assert (gold_push == gate_push);
    assert (gold_f_load == gate_f_load);
    assert (gold_f_init == gate_f_init);
    assert (gold_f_init_half == gate_f_init_half);
    assert (gold_step_select == gate_step_select);
    assert (gold_step_seed == gate_step_seed);
    assert (gold_first_hold == gate_first_hold);
    assert (gold_post_push == gate_post_push);
    assert (gold_post_select == gate_post_select);
    assert (gold_msg_load == gate_msg_load);
    assert (gold_msg_take_first == gate_msg_take_first);
    assert (gold_msg_select == gate_msg_select);
  end

endmodule
