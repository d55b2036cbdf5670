// Degree-one reads of dec_ctrl: the decoder contract that the m103 proof assumes.
module m103_decoder #(
  parameter int LANES = 24,
  parameter int MSG_DEPTH = 10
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

  logic       d1_read;
  logic       f_init;
  logic       first = 1'b1;

  // Sequencer state, connected by the job script after flattening.
  wire        idle;
  wire        running;
  wire        unloading;
  wire        start;
  wire  [1:0] init;
  wire        reading;
  wire        failed;
  wire        r0_valid;
  wire        s1_valid;
  wire  [4:0] v_valid;
  wire  [1:0] back_active;
  wire  [1:0] x_valid;

  dec_ctrl #(.LANES(LANES), .MSG_DEPTH(MSG_DEPTH)) u_dec_ctrl (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_ready, .msg_read_fields,
    .d1_read (d1_read),
    .f_init (f_init),
    .lanes_enable (), .msg_load (), .msg_select (), .decoding (), .table_done (),
    .table_rfields (), .column_valid (), .column_bits (), .error_code (), .error_layer (),
    .iterations_done (), .msg_ce (), .msg_we (), .msg_address (), .msg_read_load (),
    .msg_write_fields (), .post_write_load (), .post_take_port (), .post_take_lanes (),
    .post_ce (), .post_we (), .post_address_0 (), .post_address_1 (), .post_word_select (),
    .d1_address (), .shift_amount (), .shift_keep (), .rold_zero (), .q_load (), .push (),
    .f_load (), .f_init_half (), .step_select (), .step_next (), .step_seed (),
    .first_hold (), .post_push (), .post_select (), .msg_take_first ()
  );

  // READS OF THE RUN
  // Defined as in m103_miter.sv, together with the start and idle history.
  logic read_1;
  logic read_2;
  logic start_expected;
  logic idle_q;
  logic start_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst || idle) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read_1 || d1_read;
      read_2 <= read_2 || read_1;
    end
    start_expected <= !rst && decode_start;
    idle_q <= idle;
    start_q <= start;
    rst_q <= rst;
  end

  // CONTRACT AND INDUCTION INVARIANTS
  // The phase and pipeline invariants are those of msg_queue.sv.
  logic pipeline;

  assign pipeline = r0_valid || s1_valid || (v_valid != '0) || (back_active != '0) || (x_valid != '0);

  always_comb begin
    if (first) assume (rst);
    if (!first) begin
      assert (start == start_expected);
      if (rst_q) assert (idle);
      if (!rst_q && idle_q) assert (idle == !start_q);
      if (d1_read) assert (!idle);
      if (f_init) assert (!idle && read_2);

      assert ((32'(idle) + 32'(running) + 32'(unloading)) <= 1);
      if (!running) assert (!pipeline);
      if (init[0]) assert (running && reading && !failed);
      if (init[1]) assert (running && read_1);
      if (running && reading && !failed) assert (read_1 || init[0]);
      if (r0_valid) assert (read_1);
      if (s1_valid || (v_valid != '0) || (back_active != '0) || (x_valid != '0)) assert (read_2);
    end
  end

endmodule
