// Message write queue of dec_ctrl: an entry is selected only after a load outside reset.
module msg_queue #(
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

  logic                 lanes_enable;
  logic [MSG_DEPTH-1:0] msg_load;
  logic [MSG_DEPTH-1:0] msg_select;
  logic [MSG_DEPTH-1:0] written;
  logic                 first = 1'b1;

  // Sequencer state, connected by the job script after flattening.
  logic [3:0]           rptr;
  logic [3:0]           wptr;
  logic [4:0]           count;
  logic                 idle;
  logic                 running;
  logic                 unloading;
  logic                 r0_valid;
  logic                 s1_valid;
  logic [4:0]           v_valid;
  logic [1:0]           back_active;
  logic [1:0]           x_valid;

  dec_ctrl #(.LANES(LANES), .MSG_DEPTH(MSG_DEPTH)) u_dec_ctrl (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_ready, .msg_read_fields,
    .lanes_enable (lanes_enable),
    .msg_load (msg_load),
    .msg_select (msg_select),
    .decoding (), .table_done (), .table_rfields (), .column_valid (), .column_bits (),
    .error_code (), .error_layer (), .iterations_done (), .msg_ce (), .msg_we (),
    .msg_address (), .msg_read_load (), .msg_write_fields (), .post_write_load (),
    .post_take_port (), .post_take_lanes (), .post_ce (), .post_we (), .post_address_0 (),
    .post_address_1 (), .post_word_select (), .d1_read (), .d1_address (), .shift_amount (),
    .shift_keep (), .rold_zero (), .q_load (), .push (), .f_load (), .f_init (),
    .f_init_half (), .step_select (), .step_next (), .step_seed (), .first_hold (),
    .post_push (), .post_select (), .msg_take_first ()
  );

  // LOADS SINCE RESET
  // Only loads outside reset count, and in the lanes only while the lane enable is high.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    for (int i = 0; i < MSG_DEPTH; i++)
      if (rst)
        written[i] <= 1'b0;
      else if (msg_load[i] && lanes_enable)
        written[i] <= 1'b1;
  end

  // INDUCTION INVARIANT
  // The pipeline is empty whenever the sequencer is not running, so every load comes with the
  // lanes enabled. The entries from the read pointer on, count of them, have all been loaded,
  // or else every entry has been loaded since reset.
  logic [MSG_DEPTH-1:0] window;
  logic                 pointers;

  always_comb begin
    for (int i = 0; i < MSG_DEPTH; i++)
      window[i] = 5'((i + MSG_DEPTH - int'(rptr)) % MSG_DEPTH) < count;
    pointers = (count < 5'(MSG_DEPTH)) && (int'(wptr) == (int'(rptr) + int'(count)) % MSG_DEPTH)
               && (rptr < 4'(MSG_DEPTH));
  end

  always_comb begin
    if (first) assume (rst);
    if (!first) assert ((msg_select & ~written) == '0);
    if (!first) begin
      assert ((32'(idle) + 32'(running) + 32'(unloading)) <= 1);
      assert (running || !(r0_valid || s1_valid || (v_valid != '0) || (back_active != '0)
                           || (x_valid != '0)));
      assert ((&written) || (pointers && ((window & ~written) == '0)));
    end
  end

endmodule
