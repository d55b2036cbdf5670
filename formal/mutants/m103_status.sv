// Status beat against the decoder run: the status contract that the m103 proof assumes.
module m103_status #(
  parameter int LANES = 24
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 rst_stage_n,
  input logic                 scan_en,
  input logic                 s_smp_tvalid,
  input logic                 s_side_tvalid,
  input logic                 frame_start,
  input logic                 syndrome_done,
  input logic                 decode_start,
  input logic                 framing_error,
  input logic [8:0]           iterations,
  input logic [11:0]          circulants,
  input logic                 post_load_valid,
  input logic [5:0]           post_load_column,
  input logic                 table_valid,
  input logic                 table_write,
  input logic [10:0]          table_index,
  input logic [11:0]          table_wfields,
  input logic [LANES-1:0]     unload_signs,
  input logic [11:0]          msg_read_fields,
  input logic                 stage_n,
  input logic                 framing,
  input logic                 table_dropped,
  input logic [15:0]          frame_number,
  input logic                 m_dec_tready
);

  logic             phase_load;
  logic             phase_decode;
  logic             status_taken;
  logic             out_clk;
  logic             column_valid;
  logic [LANES-1:0] column_bits;
  logic             column_ready;
  logic [3:0]       error_code;
  logic [8:0]       error_layer;
  logic [8:0]       iterations_done;
  logic             first = 1'b1;

  // Internal state, connected by the job script after flattening.
  wire              idle;
  wire              running;
  wire              unloading;
  wire              start;
  wire  [6:0]       unload_column;
  wire  [5:0]       unload_accepted;
  wire  [1:0]       unload_outstanding;
  wire  [1:0]       unload_count;
  wire  [2:0]       u_valid;
  wire  [6:0]       columns;
  wire  [4:0]       beats;
  wire  [3:0]       level;
  wire  [1:0]       held;
  wire              status_sent;
  wire              write_pointer;
  wire              read_pointer;
  wire  [1:0]       entry_last;

  frame_seq #(.LANES(LANES)) u_frame_seq (
    .clk, .rst, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done, .decode_start,
    .status_taken, .framing_error,
    .phase_idle (), .phase_syndrome (), .phase_load (phase_load), .phase_decode (phase_decode),
    .load_start (), .vector_open (), .vector_ready (), .vector_take (), .vector_last (),
    .vector_core (), .oct_start (), .framing ()
  );

  dec_ctrl #(.LANES(LANES)) u_dec_ctrl (
    .clk, .rst, .rst_stage_n, .scan_en, .decode_start, .iterations, .circulants,
    .post_load_valid, .post_load_column, .table_valid, .table_write, .table_index,
    .table_wfields, .unload_signs, .column_valid, .column_bits, .column_ready, .error_code,
    .error_layer, .iterations_done, .msg_read_fields,
    .decoding (), .lanes_enable (), .table_done (), .table_rfields (), .msg_ce (), .msg_we (),
    .msg_address (), .msg_read_load (), .msg_write_fields (), .post_write_load (),
    .post_take_port (), .post_take_lanes (), .post_ce (), .post_we (), .post_address_0 (),
    .post_address_1 (), .post_word_select (), .d1_read (), .d1_address (), .shift_amount (),
    .shift_keep (), .rold_zero (), .q_load (), .push (), .f_load (), .f_init (),
    .f_init_half (), .step_select (), .step_next (), .step_seed (), .first_hold (),
    .post_push (), .post_select (), .msg_load (), .msg_take_first (), .msg_select ()
  );

  // OUTPUT PACKER AS IN LDPC_DEC
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (phase_decode | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  dec_out #(.LANES(LANES)) u_dec_out (
    .clk (out_clk), .rst, .stage_n, .column_valid, .column_bits, .column_ready, .error_code,
    .error_layer, .iterations_done, .framing, .table_dropped, .frame_number,
    .m_dec_tdata (), .m_dec_tvalid (), .m_dec_tready, .m_dec_tlast (), .status_taken
  );

  // CONTRACT AND INDUCTION INVARIANTS
  // decode_start comes only in the load phase, which m103 proves under its front-end contract.
  logic packer_clear;
  logic last_held;

  assign packer_clear = columns == '0 && beats == '0 && level == '0 && held == '0 && !status_sent;
  assign last_held = (held != '0 && entry_last[read_pointer])
                   || (held == 2'd2 && entry_last[!read_pointer]);

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    if (decode_start) assume (phase_load);
    if (!first) begin
      if (status_taken) assert (idle && !start);

      assert ((32'(idle) + 32'(running) + 32'(unloading)) == 1);
      if (!idle || start) assert (phase_decode);
      if (start) assert (idle);
      if (!unloading) assert (unload_count == '0 && unload_outstanding == '0 && u_valid == '0);
      if (unloading)
        assert (8'(unload_outstanding) == 8'(unload_count) + 8'(u_valid[0]) + 8'(u_valid[1])
                                          + 8'(u_valid[2])
                && 8'(unload_column) == 8'(unload_accepted) + 8'(unload_outstanding)
                && unload_column <= 7'd64);
      if (!phase_decode || running || start) assert (packer_clear);
      if (unloading) assert (columns == 7'(unload_accepted) && !status_sent);
      if (phase_decode && idle && !start) assert (columns == 7'd64);
      assert (9'(columns) * 9'd3 == 9'(level) + 9'(beats) * 9'd8);
      assert (write_pointer == (read_pointer ^ (held == 2'd1)) && held != 2'd3);
      if (status_sent) assert (beats == 5'(LANES) && columns == 7'd64);
      if (last_held) assert (status_sent);
      if (beats == 5'(LANES)) assert (columns == 7'd64);
    end
  end

endmodule
