// Original and mutated decoder sequencer, each driving one lane as in dec_core, reset in the first cycle.
module miter_dec_lane #(
  parameter int LANES = 24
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
  input logic [11:0] msg_read_fields,
  input logic [7:0] post_in,
  input logic [4:0] rold_in,
  input logic [11:0] l1_in
);

  localparam int OUT_BITS = 2 + 1 + 12 + 1 + LANES + 4 + 9 + 9 + 1 + 1 + 11 + 1 + 12 + 1 + 1 + 1
                            + 2 + 2 + 6 + 6 + 3 + 1 + 8 + 5 + 5 + 1 + 1 + 14 + 1 + 1 + 1 + 14 + 14
                            + 1 + 1 + 6 + 9 + 10 + 10 + 8 + 5;

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] gate_out;
  logic [9:0]          gold_msg_load;
  logic [9:0]          gate_msg_load;
  logic [9:0]          gold_msg_select;
  logic                gold_lanes_enable;
  logic [9:0]          written;
  logic                first = 1'b1;

  // Queue entries of both copies, connected by the job script after flattening. An unpacked
  // array comes flat with entry 0 in the top bits.
  logic [109:0]        gold_indexes;
  logic [109:0]        gate_indexes;
  logic [119:0]        gold_fields;
  logic [119:0]        gate_fields;
  logic [49:0]         gold_queue;
  logic [49:0]         gate_queue;

  dec_lane #(.LANES(LANES), .MUTANT(1'b0), .OUT_BITS(OUT_BITS)) gold (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_ready, .msg_read_fields, .post_in, .rold_in, .l1_in,
    .out (gold_out),
    .msg_load (gold_msg_load),
    .msg_select (gold_msg_select),
    .lanes_enable (gold_lanes_enable)
  );

  dec_lane #(.LANES(LANES), .MUTANT(1'b1), .OUT_BITS(OUT_BITS)) gate (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_ready, .msg_read_fields, .post_in, .rold_in, .l1_in,
    .out (gate_out),
    .msg_load (gate_msg_load),
    .msg_select (),
    .lanes_enable ()
  );

  state_equal u_state_equal (.clk);

  // QUEUE CONTRACT
  // An entry is selected only after a load outside reset with the lanes enabled, as proved on
  // the original dec_ctrl in msg_queue.sby.
  always_ff @(posedge clk)
    for (int i = 0; i < 10; i++)
      if (rst)
        written[i] <= 1'b0;
      else if (gold_msg_load[i] && gold_lanes_enable)
        written[i] <= 1'b1;

  // RESET AND COMPARISON
  // msg_load reaches nothing in dec_core but the lanes, so outside reset it is compared here
  // and in reset only through the lane outputs.
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    if (!first) assume ((gold_msg_select & ~written) == '0);
    assert (gold_out == gate_out);
    if (!rst) assert (gold_msg_load == gate_msg_load);
    for (int i = 0; i < 10; i++)
      if (!first && written[i]) begin
        assert (gold_indexes[11*(9-i) +: 11] == gate_indexes[11*(9-i) +: 11]);
        assert (gold_fields[12*(9-i) +: 12] == gate_fields[12*(9-i) +: 12]);
        assert (gold_queue[5*(9-i) +: 5] == gate_queue[5*(9-i) +: 5]);
      end
  end

endmodule

// Sequencer and one lane, wired as in dec_core. Every lane takes the same controls and only
// its own data, so one lane with free data inputs stands for all of them.
module dec_lane #(
  parameter int LANES = 24,
  parameter bit MUTANT = 1'b0,
  parameter int OUT_BITS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_stage_n,
  input  logic scan_en,
  input  logic decode_start,
  input  logic [8:0] iterations,
  input  logic [11:0] circulants,
  input  logic post_load_valid,
  input  logic [5:0] post_load_column,
  input  logic table_valid,
  input  logic table_write,
  input  logic [10:0] table_index,
  input  logic [11:0] table_wfields,
  input  logic [LANES-1:0] unload_signs,
  input  logic column_ready,
  input  logic [11:0] msg_read_fields,
  input  logic [7:0] post_in,
  input  logic [4:0] rold_in,
  input  logic [11:0] l1_in,
  output logic [OUT_BITS-1:0] out,
  output logic [9:0] msg_load,
  output logic [9:0] msg_select,
  output logic lanes_enable
);

  localparam int MSG_DEPTH = 10;
  localparam int POST_DEPTH = 6;

  logic decoding;
  logic table_done;
  logic [11:0] table_rfields;
  logic column_valid;
  logic [LANES-1:0] column_bits;
  logic [3:0] error_code;
  logic [8:0] error_layer;
  logic [8:0] iterations_done;
  logic msg_ce;
  logic msg_we;
  logic [10:0] msg_address;
  logic msg_read_load;
  logic [11:0] msg_write_fields;
  logic post_write_load;
  logic post_take_port;
  logic post_take_lanes;
  logic [1:0] post_ce;
  logic [1:0] post_we;
  logic [5:0] post_address_0;
  logic [5:0] post_address_1;
  logic [2:0] post_word_select;
  logic d1_read;
  logic [7:0] d1_address;
  logic [4:0] shift_amount;
  logic [4:0] shift_keep;
  logic rold_zero;
  logic q_load;
  logic [13:0] push;
  logic f_load;
  logic f_init;
  logic f_init_half;
  logic [13:0] step_select;
  logic [13:0] step_next;
  logic step_seed;
  logic first_hold;
  logic [POST_DEPTH-1:0] post_push;
  logic [POST_DEPTH+2:0] post_select;
  logic [MSG_DEPTH-1:0] msg_take_first;
  logic [7:0] post_wdata;
  logic [4:0] msg_wdata;

  // SEQUENCER
  if (MUTANT) begin : g_ctrl
    dec_ctrl_mutant #(.LANES(LANES)) u_dec_ctrl (.*);
  end else begin : g_ctrl
    dec_ctrl #(.LANES(LANES)) u_dec_ctrl (.*);
  end

  // LANE ENABLES AS IN DEC_CORE
  logic                  lane_enable;
  logic [13:0]           step_select_lane;

  assign lane_enable = lanes_enable | rst;

  always_ff @(posedge clk)
    if (rst)
      step_select_lane <= '0;
    else
      step_select_lane <= step_next;

  lane #(.MSG_DEPTH(MSG_DEPTH), .POST_DEPTH(POST_DEPTH)) u_lane (
    .clk            (clk),
    .enable         (lane_enable),
    .scan_en        (scan_en),
    .post_in        (post_in),
    .rold_in        (rold_in),
    .l1_in          (l1_in),
    .rold_zero      (rold_zero),
    .q_load         (q_load & lane_enable),
    .push           (push & {14{lane_enable}}),
    .f_load         (f_load & lane_enable),
    .f_init         (f_init),
    .f_init_half    (f_init_half),
    .step_select    (step_select_lane),
    .step_seed      (step_seed),
    .first_hold     (first_hold & lane_enable),
    .post_push      (post_push & {POST_DEPTH{lane_enable}}),
    .post_select    (post_select),
    .msg_load       (msg_load & {MSG_DEPTH{lane_enable}}),
    .msg_take_first (msg_take_first),
    .msg_select     (msg_select),
    .post_wdata     (post_wdata),
    .msg_wdata      (msg_wdata)
  );

  // OUTPUTS
  // Every sequencer output but msg_load, and both lane outputs. A wrong OUT_BITS would drop
  // bits from the comparison, so it stops elaboration.
  if ($bits({decoding, lanes_enable, table_done, table_rfields, column_valid, column_bits,
                error_code, error_layer, iterations_done, msg_ce, msg_we, msg_address,
                msg_read_load, msg_write_fields, post_write_load, post_take_port,
                post_take_lanes, post_ce, post_we, post_address_0, post_address_1,
                post_word_select, d1_read, d1_address, shift_amount, shift_keep, rold_zero,
                q_load, push, f_load, f_init, f_init_half, step_select, step_next, step_seed,
                first_hold, post_push, post_select, msg_take_first, msg_select, post_wdata,
                msg_wdata}) != OUT_BITS) begin : g_width
    $error("dec_lane: OUT_BITS does not match the compared outputs");
  end

  assign out = {decoding, lanes_enable, table_done, table_rfields, column_valid, column_bits,
                error_code, error_layer, iterations_done, msg_ce, msg_we, msg_address,
                msg_read_load, msg_write_fields, post_write_load, post_take_port,
                post_take_lanes, post_ce, post_we, post_address_0, post_address_1,
                post_word_select, d1_read, d1_address, shift_amount, shift_keep, rold_zero,
                q_load, push, f_load, f_init, f_init_half, step_select, step_next, step_seed,
                first_hold, post_push, post_select, msg_take_first, msg_select, post_wdata,
                msg_wdata};

endmodule
