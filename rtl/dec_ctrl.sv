// Decoder sequencing: reads, memory slots, write order, scoreboard, rotations and table checks.
module dec_ctrl #(
  parameter int LANES = 32,
  parameter int MSG_DEPTH = 10,
  parameter int MSG_DRAIN = 6,
  parameter int POST_DEPTH = 6,
  parameter int POST_STALL = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_stage_n,     // asynchronous reset stage, for the assertions only
  input  logic                  scan_en,

  // FRAME CONTROL
  input  logic                  decode_start,
  input  logic [8:0]            iterations,
  input  logic [11:0]           circulants,
  output logic                  decoding,
  output logic                  lanes_enable,

  // LOAD WRITES
  input  logic                  post_load_valid,
  input  logic [5:0]            post_load_column,

  // CODE TABLE ACCESS
  input  logic                  table_valid,
  input  logic                  table_write,
  input  logic [10:0]           table_index,
  input  logic [11:0]           table_wfields,
  output logic                  table_done,
  output logic [11:0]           table_rfields,

  // UNLOAD
  input  logic [LANES-1:0]      unload_signs,
  output logic                  column_valid,
  output logic [LANES-1:0]      column_bits,
  input  logic                  column_ready,

  // STATUS
  output logic [3:0]            error_code,
  output logic [8:0]            error_layer,
  output logic [8:0]            iterations_done,

  // MESSAGE MEMORY
  output logic                  msg_ce,
  output logic                  msg_we,
  output logic [10:0]           msg_address,
  output logic                  msg_read_load,
  output logic [11:0]           msg_write_fields,
  input  logic [11:0]           msg_read_fields,

  // POSTERIOR MEMORY
  output logic                  post_write_load,
  output logic                  post_take_port,
  output logic                  post_take_lanes,
  output logic [1:0]            post_ce,
  output logic [1:0]            post_we,
  output logic [5:0]            post_address_0,
  output logic [5:0]            post_address_1,
  output logic [2:0]            post_word_select,

  // DEGREE-ONE MEMORY
  output logic                  d1_read,
  output logic [7:0]            d1_address,

  // SHIFTER
  output logic [4:0]            shift_amount,
  output logic [4:0]            shift_keep,

  // LANE CONTROL
  // Clock-gate enables are forced high during reset.
  output logic                  rold_zero,
  output logic                  q_load,
  output logic [13:0]           push,
  output logic                  f_load,
  output logic                  f_init,
  output logic                  f_init_half,
  output logic [13:0]           step_select,
  output logic [13:0]           step_next,       // next step_select, for the lanes' own copies
  output logic                  step_seed,
  output logic                  first_hold,
  output logic [POST_DEPTH-1:0] post_push,
  output logic [POST_DEPTH+2:0] post_select,
  output logic [MSG_DEPTH-1:0]  msg_load,
  output logic [MSG_DEPTH-1:0]  msg_take_first,
  output logic [MSG_DEPTH-1:0]  msg_select
);

  localparam int MP = $clog2(MSG_DEPTH);
  localparam int PP = $clog2(POST_DEPTH);
  localparam int UNLOAD_DEPTH = 2;
  localparam int LAYERS = 448;

  localparam logic [1:0] SOURCE_HELD = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_QUEUE = 2'd2;
  localparam logic [1:0] SOURCE_STEP = 2'd3;

  function automatic logic [MP-1:0] msg_next(input logic [MP-1:0] entry);
    return (entry == MP'(MSG_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [PP-1:0] post_next(input logic [PP-1:0] entry);
    return (entry == PP'(POST_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  function automatic logic [4:0] rotation(input logic [4:0] shift, input logic [4:0] current);
    logic [5:0] difference;
    difference = {1'b0, shift} - {1'b0, current};
    return difference[5] ? 5'(difference + 6'(LANES)) : difference[4:0];
  endfunction

  // SLOT PHASE
  // An edge that ends a cycle with slot high takes message and posterior reads,
  // the other edges take message writes.
  logic slot;

  always_ff @(posedge clk)
    if (rst)
      slot <= 1'b0;
    else
      slot <= ~slot;

  // FRAME STATE
  // One flag per phase, so that the read issue tests a single register.
  logic        idle;
  logic        running;
  logic        unloading;
  logic        start;
  logic [1:0]  init;           // first degree-one read, then the first forward total
  logic        reading;        // message reads left in this frame
  logic        failed;
  logic [3:0]  code;
  logic [8:0]  code_layer;
  logic [8:0]  code_iteration;
  logic        drained;
  logic        start_bad;

  assign start_bad = (circulants == 12'd0) || (circulants > 12'd2048);

  // READ POSITION
  logic [10:0] read_index;
  logic [8:0]  read_iteration;
  logic [3:0]  position_k;
  logic [8:0]  position_layer;
  logic        position_half;
  logic [3:0]  half_wait [2];

  // MESSAGE READ IN FLIGHT
  logic        r0_valid;
  logic [10:0] r0_index;
  logic [3:0]  r0_k;
  logic [8:0]  r0_layer;
  logic        r0_half;
  logic [8:0]  r0_iteration;
  logic        r0_final;

  // S1: FIELDS REGISTERED, WAITING FOR THE POSTERIOR READ
  logic        s1_valid;
  logic [10:0] s1_index;
  logic [3:0]  s1_k;
  logic [8:0]  s1_layer;
  logic        s1_half;
  logic [8:0]  s1_iteration;
  logic        s1_first;
  logic        s1_final;
  logic [5:0]  s1_column;
  logic [4:0]  s1_shift;
  logic        s1_end;

  assign s1_column = msg_read_fields[5:0];
  assign s1_shift = msg_read_fields[10:6];
  assign s1_end = msg_read_fields[11];

  // next circulant's place in its layer
  logic [3:0]  next_k;
  logic [8:0]  next_layer;
  logic        next_half;

  always_comb begin
    if (s1_valid) begin
      next_k = s1_end ? 4'd0 : s1_k + 4'd1;
      next_layer = s1_final ? 9'd0 : s1_layer + 9'(s1_end);
      next_half = s1_half ^ s1_end;
    end else begin
      next_k = position_k;
      next_layer = position_layer;
      next_half = position_half;
    end
  end

  // POSTERIOR READ PIPELINE (v1 is the cycle after the read)
  logic        v_valid [1:5];
  logic [5:0]  v_column [1:4];
  logic [4:0]  v_shift [1:4];
  logic        v_last [1:5];
  logic [2:0]  v_k [1:4];
  logic        v_half [1:4];
  logic [10:0] v_index [1:4];
  logic [4:0]  amount_next;

  // BACKWARD PASS
  logic        back_active [2];
  logic [2:0]  back_k [2];
  logic        back_seed [2];
  logic        step_go;
  logic        push_go;
  logic        x_valid [1:2];
  logic [5:0]  x_column [1:2];
  logic [4:0]  x_shift [1:2];
  logic [10:0] x_index [1:2];

  // POSTERIOR WRITES
  logic          w_valid;
  logic [5:0]    w_column;
  logic          w_issue;
  logic          w_load;
  logic [1:0]    w_source;
  logic [5:0]    w_load_column;
  logic          held_valid;
  logic [5:0]    held_column;
  logic [5:0]    post_columns [POST_DEPTH];
  logic [5:0]    post_head_column;
  logic [PP-1:0] post_rptr;
  logic [PP-1:0] post_wptr;
  logic [PP:0]   post_count;
  logic          fast_valid;
  logic          first_wait;
  logic          queue_push;
  logic          bypass;

  // MESSAGE WRITES
  logic [MP-1:0] msg_rptr;
  logic [MP-1:0] msg_wptr;
  logic [MP:0]   msg_count;
  logic [MP-1:0] msg_step_slot;
  logic [10:0]   msg_head_index;
  logic [11:0]   msg_head_fields;
  logic          msg_pop;
  logic          msg_drain;
  logic          msg_read_pending;
  logic          mw_valid;
  logic [10:0]   mw_address;

  // CODE TABLE ACCESS
  logic        table_pending;
  logic        table_is_write;
  logic [10:0] table_index_q;
  logic [11:0] table_fields_q;
  logic        table_go;
  logic        table_step;

  // UNLOAD
  logic [6:0]  unload_column;
  logic [5:0]  unload_accepted;
  logic [1:0]  unload_outstanding;
  logic        unload_issue;
  logic        unload_pop;
  logic        u_valid [1:3];
  logic [LANES-1:0] unload_entries [UNLOAD_DEPTH];
  logic        unload_rptr;
  logic        unload_wptr;
  logic [1:0]  unload_count;

  // DEGREE-ONE READS
  logic [7:0]  d1_next;

  // READ ISSUE
  logic        r0_final_next;
  logic        read_go;
  logic        s1_issue;
  logic        s1_error;
  logic        column_clear;
  logic        post_room;
  logic        pending_hit;
  logic        s1_waiting;

  // COLUMN DECODE
  // One decoder serves the load writes (idle), the read in S1 (decoding) and
  // the unload, which never overlap. A load clears its rotation one cycle after
  // the write, from registers, to keep the load port off the read-issue paths.
  logic        load_valid;
  logic [5:0]  load_column;
  logic [5:0]  access_column;
  logic [63:0] access;
  logic [63:0] s1_access;
  logic [63:0] clear;
  logic [63:0] pending;

  always_comb begin
    if (idle)
      access_column = load_column;
    else if (unloading)
      access_column = unload_column[5:0];
    else
      access_column = s1_column;
    for (int c = 0; c < 64; c++) begin
      access[c] = (access_column == 6'(c));
      s1_access[c] = (s1_column == 6'(c));
      clear[c] = w_load && (w_load_column == 6'(c));
    end
  end

  assign pending_hit = |(pending & s1_access);

  always_ff @(posedge clk) begin
    if (rst)
      load_valid <= 1'b0;
    else
      load_valid <= post_load_valid;
    load_column <= post_load_column;
  end

  // SCOREBOARD
  always_ff @(posedge clk)
    if (rst || start)
      pending <= '0;
    else
      pending <= (pending & ~clear) | (s1_access & {64{s1_issue}});

  // ROTATION TABLE
  logic [4:0] rot_values [64];
  logic [4:0] rot_read;

  for (genvar c = 0; c < 64; c++) begin : g_rot
    logic       rot_clk;
    logic [4:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (((load_valid || s1_issue) && access[c]) || rst),
      .test_enable (scan_en),
      .gated_clk   (rot_clk)
    );

    always_ff @(posedge rot_clk)
      value <= load_valid ? 5'd0 : s1_shift;

    assign rot_values[c] = value;
  end

  always_comb begin
    rot_read = '0;
    for (int c = 0; c < 64; c++)
      rot_read |= rot_values[c] & {5{access[c]}};
  end

  // TABLE CHECKS
  logic [5:0] layer_columns [8];
  logic       repeated;
  logic [3:0] s1_code;

  for (genvar j = 0; j < 8; j++) begin : g_layer_column
    logic       column_clk;
    logic [5:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((s1_issue && s1_k[2:0] == 3'(j)) || rst),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk)
      value <= s1_column;

    assign layer_columns[j] = value;
  end

  always_comb begin
    repeated = 1'b0;
    for (int j = 0; j < 8; j++)
      if (4'(j) < s1_k && layer_columns[j] == s1_column)
        repeated = 1'b1;
    if (repeated)
      s1_code = 4'd1;
    else if (s1_k[3])
      s1_code = 4'd2;
    else if ({1'b0, s1_shift} >= 6'(LANES))
      s1_code = 4'd3;
    else if ((s1_end && s1_layer == 9'(LAYERS)) || (s1_final && (!s1_end || s1_layer != 9'(LAYERS - 1))))
      s1_code = 4'd4;
    else
      s1_code = 4'd0;
  end

  assign s1_error = s1_valid && (s1_code != 4'd0);

  // READ ISSUE
  assign r0_final_next = ({1'b0, read_index} == circulants - 12'd1);
  assign post_room = post_count < (PP+1)'(POST_STALL);
  assign column_clear = !pending_hit || (w_load && w_load_column == s1_column);
  // A circulant with a table error may still take its posterior read and one
  // more message read may follow, which keeps the checks off the read-issue
  // paths. Neither enters the pipeline, and both stop once failed is set.
  assign s1_issue = s1_valid && slot && !failed && column_clear && post_room
                    && !(w_issue && w_column[0] == s1_column[0]);

  // A layer's first read waits for its stack half (see half_wait).
  assign read_go = slot && running && reading && !failed && !msg_drain && !mw_valid && (!s1_valid || s1_issue)
                   && (next_k != 4'd0 || half_wait[next_half] == 4'd0);

  // POSTERIOR WRITE ARBITRATION
  // At a read edge the write register waits while S1 holds a column of its
  // bank, so the write arbitration and the lanes' write data depend on
  // registers only. Two registered hints let it go ahead: S1 stopped by the
  // posterior queue, or S1 already waiting for its column since the last edge.
  // In the second case S1 then gives way to the write.
  assign fast_valid = v_valid[4] && v_last[4];
  assign w_issue = w_valid && !(slot && s1_valid && post_room && !s1_waiting && s1_column[0] == w_column[0]);

  always_comb begin
    w_load = 1'b0;
    w_source = SOURCE_STEP;
    w_load_column = x_column[2];
    if (!w_valid || w_issue) begin
      if (held_valid) begin
        w_load = 1'b1;
        w_source = SOURCE_HELD;
        w_load_column = held_column;
      end else if (fast_valid) begin
        w_load = 1'b1;
        w_source = SOURCE_FIRST;
        w_load_column = v_column[4];
      end else if (post_count != '0) begin
        w_load = 1'b1;
        w_source = SOURCE_QUEUE;
        w_load_column = post_head_column;
      end else if (x_valid[2]) begin
        w_load = 1'b1;
        w_source = SOURCE_STEP;
        w_load_column = x_column[2];
      end
    end
  end

  assign bypass = (w_load && w_load_column == s1_column) || (w_valid && !w_issue && w_column == s1_column);
  assign first_wait = fast_valid && !(w_load && w_source == SOURCE_FIRST);
  assign queue_push = x_valid[2] && !(w_load && w_source == SOURCE_STEP);
  assign first_hold = first_wait || rst;
  assign post_write_load = w_load || post_load_valid || rst;
  assign post_take_port = post_load_valid;
  assign post_take_lanes = w_load;

  always_comb begin
    post_select = '0;
    post_select[0] = (w_source == SOURCE_HELD);
    post_select[1] = (w_source == SOURCE_FIRST);
    post_select[POST_DEPTH+2] = (w_source == SOURCE_STEP);
    post_head_column = '0;
    for (int i = 0; i < POST_DEPTH; i++) begin
      post_push[i] = (queue_push && post_wptr == PP'(i)) || rst;
      post_select[i+2] = (w_source == SOURCE_QUEUE) && post_rptr == PP'(i);
      if (post_rptr == PP'(i))
        post_head_column = post_columns[i];
    end
  end

  for (genvar i = 0; i < POST_DEPTH; i++) begin : g_post_column
    logic       column_clk;
    logic [5:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (post_push[i]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk)
      value <= x_column[2];

    assign post_columns[i] = value;
  end

  // POSTERIOR BANK PORTS
  logic       bank_read;
  logic       bank_read_bank;
  logic [4:0] bank_read_address;

  always_comb begin
    bank_read = s1_issue || (unload_issue && !failed);
    bank_read_bank = access_column[0];
    bank_read_address = access_column[5:1];
    for (int b = 0; b < 2; b++) begin
      post_ce[b] = (bank_read && bank_read_bank == 1'(b)) || (w_issue && w_column[0] == 1'(b));
      post_we[b] = w_issue && w_column[0] == 1'(b);
    end
    post_address_0 = {1'b0, (bank_read && !bank_read_bank) ? bank_read_address : w_column[5:1]};
    post_address_1 = {1'b0, (bank_read && bank_read_bank) ? bank_read_address : w_column[5:1]};
  end

  // MESSAGE PORT
  // Messages are written at write edges. Once the queue holds MSG_DRAIN or more,
  // message reads stop and the queue is written at every edge until it is below
  // MSG_DRAIN again. Only the reads already issued still add messages then, at
  // most one more than are written in each cycle and for at most three cycles,
  // so the queue never exceeds MSG_DRAIN + 4 (MSG_DEPTH).
  assign msg_drain = msg_count >= (MP+1)'(MSG_DRAIN);
  assign msg_pop = (slot || msg_drain) && running && (msg_count != '0);
  assign table_go = slot && table_pending && idle;
  assign msg_address = mw_valid ? mw_address : (running ? read_index : table_index_q);
  assign msg_ce = mw_valid || (slot && (read_go || (table_go && !table_is_write)));
  assign msg_we = mw_valid;
  assign msg_write_fields = msg_head_fields | (table_fields_q & {12{table_go && table_is_write}});
  assign table_rfields = msg_read_fields;
  assign msg_read_load = msg_read_pending || rst;
  assign msg_step_slot = fast_valid ? msg_next(msg_wptr) : msg_wptr;

  // MESSAGE WRITE QUEUE
  // The lanes hold the messages, this queue their addresses and fields. Only
  // the entry being written is selected, so the write registers take zero
  // messages for a table write.
  logic [10:0] msg_indexes [MSG_DEPTH];
  logic [11:0] msg_fields [MSG_DEPTH];

  always_comb
    for (int i = 0; i < MSG_DEPTH; i++) begin
      msg_take_first[i] = fast_valid && msg_wptr == MP'(i);
      msg_load[i] = msg_take_first[i] || (x_valid[2] && msg_step_slot == MP'(i)) || rst;
      msg_select[i] = msg_pop && (msg_rptr == MP'(i));
    end

  for (genvar i = 0; i < MSG_DEPTH; i++) begin : g_msg
    logic        entry_clk;
    logic [10:0] index;
    logic [11:0] fields;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (msg_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (msg_take_first[i]) begin
        index <= v_index[4];
        fields <= {1'b1, v_shift[4], v_column[4]};
      end else begin
        index <= x_index[2];
        fields <= {1'b0, x_shift[2], x_column[2]};
      end

    assign msg_indexes[i] = index;
    assign msg_fields[i] = fields;
  end

  always_comb begin
    msg_head_index = '0;
    msg_head_fields = '0;
    for (int i = 0; i < MSG_DEPTH; i++) begin
      msg_head_index |= msg_indexes[i] & {11{msg_select[i]}};
      msg_head_fields |= msg_fields[i] & {12{msg_select[i]}};
    end
  end

  // LANE CONTROL
  assign rold_zero = s1_first;
  assign q_load = v_valid[3] || rst;
  assign push_go = v_valid[4] && !v_last[4] && (v_k[4] != 3'd7);

  // The forward-total controls cross the whole lane stack, so they come from
  // registers loaded a cycle ahead from the previous pipeline stage.
  logic f_load_q;

  always_ff @(posedge clk)
    if (rst) begin
      f_init <= 1'b0;
      f_load_q <= 1'b0;
    end else begin
      f_init <= init[1] || (v_valid[3] && v_last[3]);
      f_load_q <= init[1] || (v_valid[3] && v_last[3]) || (v_valid[4] && !v_last[4]);
      f_init_half <= !init[1] && !v_half[3];
    end

  assign f_load = f_load_q || rst;

  assign step_go = back_active[slot];

  // The stack selects go to every lane, so they come straight from registers,
  // loaded a cycle ahead from the next state of the pipeline and the passes.
  logic [13:0] push_next;
  logic        seed_next;
  logic [13:0] push_q;
  logic        back_active_next [2];
  logic [2:0]  back_k_next [2];
  logic        back_seed_next [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      back_active_next[h] = back_active[h];
      back_k_next[h] = back_k[h];
      back_seed_next[h] = back_seed[h];
      if (step_go && slot == 1'(h)) begin
        back_k_next[h] = back_k[h] - 3'd1;
        back_seed_next[h] = 1'b0;
        if (back_k[h] == 3'd0)
          back_active_next[h] = 1'b0;
      end
      // The pass starts with Q of the last edge in q_reg as the first backward total.
      if (v_valid[3] && v_last[3] && v_k[3] != 3'd0 && v_half[3] == 1'(h)) begin
        back_active_next[h] = 1'b1;
        back_k_next[h] = v_k[3] - 3'd1;
        back_seed_next[h] = 1'b1;
      end
    end
    seed_next = back_seed_next[!slot];
    for (int e = 0; e < 14; e++) begin
      push_next[e] = v_valid[3] && !v_last[3] && v_k[3] != 3'd7 && 4'(e) == {1'b0, v_k[3]} + (v_half[3] ? 4'd7 : 4'd0);
      step_next[e] = back_active_next[!slot] && 4'(e) == {1'b0, back_k_next[!slot]} + (slot ? 4'd0 : 4'd7);
    end
  end

  (* keep *) always_ff @(posedge clk)  // not merged with the lanes' copies of step_select
    if (rst) begin
      push_q <= '0;
      step_select <= '0;
      step_seed <= 1'b0;
    end else begin
      push_q <= push_next;
      step_select <= step_next;
      step_seed <= seed_next;
    end

  assign push = push_q | {14{rst}};

  // The next pair of layers is read when the odd layer of the current pair takes its LLR.
  assign d1_read = init[0] || (fast_valid && v_half[4] == 1'b0);
  assign d1_address = init[0] ? 8'd0 : d1_next;

  // UNLOAD
  assign unload_issue = unloading && !unload_column[6] && (unload_outstanding < 2'(UNLOAD_DEPTH));
  assign column_valid = unload_count != 2'd0;
  assign column_bits = unload_entries[unload_rptr];
  assign unload_pop = column_valid && column_ready;

  assign drained = (!reading || failed) && !r0_valid && !s1_valid
                   && !v_valid[1] && !v_valid[2] && !v_valid[3] && !v_valid[4] && !v_valid[5]
                   && !back_active[0] && !back_active[1] && !x_valid[1] && !x_valid[2]
                   && !w_valid && !held_valid && (post_count == '0) && (msg_count == '0) && !mw_valid;

  assign lanes_enable = !idle || start;

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      running <= 1'b0;
      unloading <= 1'b0;
      start <= 1'b0;
      init <= 2'd0;
      reading <= 1'b0;
      failed <= 1'b0;
      decoding <= 1'b0;
      error_code <= 4'd0;
      error_layer <= 9'd0;
      iterations_done <= 9'd0;
    end else begin
      start <= decode_start;
      init <= {init[0], 1'b0};
      if (idle && start) begin
        idle <= 1'b0;
        running <= 1'b1;
        decoding <= 1'b1;
        reading <= !start_bad;
        failed <= start_bad;
        init[0] <= !start_bad;
      end
      if (running) begin
        if (read_go && r0_final_next && read_iteration + 9'd1 == iterations)
          reading <= 1'b0;
        if (s1_error)
          failed <= 1'b1;
        if (drained) begin
          running <= 1'b0;
          unloading <= 1'b1;
          error_code <= code;
          error_layer <= code_layer;
          iterations_done <= failed ? code_iteration : iterations;
        end
      end
      if (unloading && unload_pop && unload_accepted == 6'd63) begin
        unloading <= 1'b0;
        idle <= 1'b1;
        decoding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (start) begin
      code <= start_bad ? 4'd4 : 4'd0;
      code_layer <= 9'd0;
      code_iteration <= 9'd0;
    end else if (s1_error && !failed) begin
      code <= s1_code;
      code_layer <= s1_layer;
      code_iteration <= s1_iteration;
    end

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_waiting <= 1'b0;
      half_wait[0] <= 4'd0;
      half_wait[1] <= 4'd0;
    end else begin
      r0_valid <= read_go;
      s1_waiting <= s1_valid && !s1_issue && pending_hit && !(w_load && w_load_column == s1_column);
      if (r0_valid && !failed)
        s1_valid <= 1'b1;
      else if (s1_issue || s1_error || failed)
        s1_valid <= 1'b0;
      for (int h = 0; h < 2; h++)
        if (half_wait[h] != 4'd0)
          half_wait[h] <= half_wait[h] - 4'd1;
      // The layer two ahead on this half may push its first edge once this
      // layer's backward pass has read edge 0 (see doc/decoder.rst).
      if (s1_issue && s1_end && s1_k >= 4'd3)
        half_wait[s1_half] <= 4'({s1_k, 1'b0} - 5'd4 - 5'(s1_half));
    end

    if (start) begin
      read_index <= 11'd0;
      read_iteration <= 9'd0;
      position_k <= 4'd0;
      position_layer <= 9'd0;
      position_half <= 1'b0;
    end else begin
      if (read_go) begin
        if (r0_final_next) begin
          read_index <= 11'd0;
          read_iteration <= read_iteration + 9'd1;
        end else begin
          read_index <= read_index + 11'd1;
        end
      end
      if (s1_issue) begin
        position_k <= next_k;
        position_layer <= next_layer;
        position_half <= next_half;
      end
    end

    if (read_go) begin
      r0_index <= read_index;
      r0_k <= next_k;
      r0_layer <= next_layer;
      r0_half <= next_half;
      r0_iteration <= read_iteration;
      r0_final <= r0_final_next;
    end

    if (r0_valid) begin
      s1_index <= r0_index;
      s1_k <= r0_k;
      s1_layer <= r0_layer;
      s1_half <= r0_half;
      s1_iteration <= r0_iteration;
      s1_first <= (r0_iteration == 9'd0);
      s1_final <= r0_final;
    end
  end

  // POSTERIOR READ PIPELINE
  always_ff @(posedge clk) begin
    if (s1_issue)
      amount_next <= rotation(s1_shift, rot_read);
    else if (unload_issue)
      amount_next <= rotation(5'd0, rot_read);
    shift_amount <= amount_next;
    shift_keep <= ~amount_next;

    if (s1_issue)
      post_word_select <= bypass ? 3'b100 : (s1_column[0] ? 3'b010 : 3'b001);
    else if (unload_issue && !failed)
      post_word_select <= unload_column[0] ? 3'b010 : 3'b001;
    else
      post_word_select <= 3'b000;

    if (rst) begin
      for (int i = 1; i <= 5; i++)
        v_valid[i] <= 1'b0;
    end else begin
      v_valid[1] <= s1_issue && !s1_error;
      for (int i = 2; i <= 5; i++)
        v_valid[i] <= v_valid[i-1];
    end
    v_column[1] <= s1_column;
    v_shift[1] <= s1_shift;
    v_last[1] <= s1_end;
    v_k[1] <= s1_k[2:0];
    v_half[1] <= s1_half;
    v_index[1] <= s1_index;
    for (int i = 2; i <= 4; i++) begin
      v_column[i] <= v_column[i-1];
      v_shift[i] <= v_shift[i-1];
      v_k[i] <= v_k[i-1];
      v_half[i] <= v_half[i-1];
      v_index[i] <= v_index[i-1];
    end
    for (int i = 2; i <= 5; i++)
      v_last[i] <= v_last[i-1];
  end

  // EDGE STACK MIRROR
  // Columns and shifts of the stacked edges, written with the lanes' pushes.
  logic [10:0] mirror_sum [14];
  logic [10:0] mirror_base [2];
  logic [5:0]  step_column;
  logic [4:0]  step_shift;

  for (genvar e = 0; e < 14; e++) begin : g_mirror
    logic       entry_clk;
    logic [5:0] column;
    logic [4:0] shift;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      column <= v_column[4];
      shift <= v_shift[4];
    end

    assign mirror_sum[e] = {column, shift};
  end

  for (genvar h = 0; h < 2; h++) begin : g_base
    logic        base_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push_go && v_half[4] == 1'(h) && v_k[4] == 3'd0) || rst),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk)
      value <= v_index[4];

    assign mirror_base[h] = value;
  end

  always_comb begin
    {step_column, step_shift} = '0;
    for (int e = 0; e < 14; e++)
      {step_column, step_shift} |= mirror_sum[e] & {11{step_select[e]}};
  end

  // BACKWARD PASS
  always_ff @(posedge clk) begin
    if (rst) begin
      back_active[0] <= 1'b0;
      back_active[1] <= 1'b0;
      x_valid[1] <= 1'b0;
      x_valid[2] <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++)
        back_active[h] <= back_active_next[h];
      x_valid[1] <= step_go;
      x_valid[2] <= x_valid[1];
    end
    for (int h = 0; h < 2; h++) begin
      back_k[h] <= back_k_next[h];
      back_seed[h] <= back_seed_next[h];
    end

    x_column[1] <= step_column;
    x_shift[1] <= step_shift;
    x_index[1] <= mirror_base[slot] + 11'(back_k[slot]);
    x_column[2] <= x_column[1];
    x_shift[2] <= x_shift[1];
    x_index[2] <= x_index[1];
  end

  // POSTERIOR WRITE REGISTER AND QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      held_valid <= 1'b0;
      post_rptr <= '0;
      post_wptr <= '0;
      post_count <= '0;
    end else begin
      if (post_load_valid || w_load)
        w_valid <= 1'b1;
      else if (w_issue)
        w_valid <= 1'b0;
      if (first_wait)
        held_valid <= 1'b1;
      else if (w_load && w_source == SOURCE_HELD)
        held_valid <= 1'b0;
      if (queue_push)
        post_wptr <= post_next(post_wptr);
      if (w_load && w_source == SOURCE_QUEUE)
        post_rptr <= post_next(post_rptr);
      post_count <= post_count + (PP+1)'(queue_push) - (PP+1)'(w_load && w_source == SOURCE_QUEUE);
    end
    if (post_load_valid)
      w_column <= post_load_column;
    else if (w_load)
      w_column <= w_load_column;
    if (first_wait)
      held_column <= v_column[4];
  end

  // MESSAGE QUEUE POINTERS AND TABLE ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_rptr <= '0;
      msg_wptr <= '0;
      msg_count <= '0;
      mw_valid <= 1'b0;
      msg_read_pending <= 1'b0;
      table_pending <= 1'b0;
      table_step <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (fast_valid && x_valid[2])
        msg_wptr <= msg_next(msg_next(msg_wptr));
      else if (fast_valid || x_valid[2])
        msg_wptr <= msg_next(msg_wptr);
      if (msg_pop)
        msg_rptr <= msg_next(msg_rptr);
      msg_count <= msg_count + (MP+1)'(fast_valid) + (MP+1)'(x_valid[2]) - (MP+1)'(msg_pop);
      mw_valid <= msg_pop || (table_go && table_is_write);
      msg_read_pending <= msg_ce && !msg_we;
      if (table_valid)
        table_pending <= 1'b1;
      else if (table_go)
        table_pending <= 1'b0;
      table_step <= table_go;
      table_done <= table_step;
    end

    // loaded every cycle, used at the write edge after a pop or table write
    mw_address <= msg_head_index | (table_index_q & {11{table_go && table_is_write}});

    if (table_valid) begin
      table_is_write <= table_write;
      table_index_q <= table_index;
      table_fields_q <= table_wfields;
    end
  end

  // DEGREE-ONE READ ADDRESS
  always_ff @(posedge clk)
    if (start)
      d1_next <= 8'd1;
    else if (d1_read && !init[0])
      d1_next <= (d1_next == 8'(LAYERS / 2 - 1)) ? 8'd0 : d1_next + 8'd1;

  // UNLOAD
  for (genvar i = 0; i < UNLOAD_DEPTH; i++) begin : g_unload
    logic             entry_clk;
    logic [LANES-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((u_valid[3] && unload_wptr == 1'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= unload_signs & {LANES{!failed}};

    assign unload_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid[1] <= 1'b0;
      u_valid[2] <= 1'b0;
      u_valid[3] <= 1'b0;
      unload_rptr <= 1'b0;
      unload_wptr <= 1'b0;
      unload_count <= 2'd0;
      unload_outstanding <= 2'd0;
    end else begin
      u_valid[1] <= unload_issue;
      u_valid[2] <= u_valid[1];
      u_valid[3] <= u_valid[2];
      if (u_valid[3])
        unload_wptr <= ~unload_wptr;
      if (unload_pop)
        unload_rptr <= ~unload_rptr;
      unload_count <= unload_count + 2'(u_valid[3]) - 2'(unload_pop);
      unload_outstanding <= unload_outstanding + 2'(unload_issue) - 2'(unload_pop);
    end

    if (!unloading) begin
      unload_column <= 7'd0;
      unload_accepted <= 6'd0;
    end else begin
      if (unload_issue)
        unload_column <= unload_column + 7'd1;
      if (unload_pop)
        unload_accepted <= unload_accepted + 6'd1;
    end
  end

  // ASSERTIONS
  function automatic logic post_occupied(input int entry);
    int distance;
    distance = (entry >= int'(post_rptr)) ? entry - int'(post_rptr) : entry + POST_DEPTH - int'(post_rptr);
    return distance < int'(post_count);
  endfunction

  logic       unread [2][7];
  logic [4:0] w_age;
  logic       w_first;
  logic [4:0] held_age;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      w_first <= 1'b0;
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 7; k++)
          unread[h][k] <= 1'b0;
    end else begin
      if (step_go)
        unread[slot][back_k[slot]] <= 1'b0;
      if (push_go)
        unread[v_half[4]][v_k[4]] <= 1'b1;
      if (w_load) begin
        w_first <= (w_source == SOURCE_FIRST) || (w_source == SOURCE_HELD);
        w_age <= (w_source == SOURCE_HELD) ? held_age + 5'd1 : 5'd4;
      end else if (w_issue) begin
        w_first <= 1'b0;
      end else begin
        w_age <= w_age + 5'd1;
      end
    end
    if (first_wait)
      held_age <= 5'd4;
    else
      held_age <= held_age + 5'd1;

    // The state is unknown until the timed reset has acted, so the checks wait for both stages.
    if (!rst && rst_stage_n) begin
      if (push_go)
        assert (!unread[v_half[4]][v_k[4]] || (step_go && slot == v_half[4] && back_k[slot] == v_k[4]))
          else $error("edge stack entry %0d of half %0d overwritten before its backward step", v_k[4], v_half[4]);
      if (step_go)
        assert (unread[slot][back_k[slot]])
          else $error("backward step reads an empty stack entry");
      if (w_issue && w_first)
        assert (w_age + 5'd1 <= 5'd13)
          else $error("first posterior write of a layer %0d cycles after its last read", w_age + 5'd1);
      if (s1_issue) begin
        assert (!(held_valid && held_column == s1_column))
          else $error("posterior read of column %0d with its write held", s1_column);
        for (int i = 0; i < POST_DEPTH; i++)
          assert (!(post_occupied(i) && post_columns[i] == s1_column)
                  || (w_load && w_source == SOURCE_QUEUE && PP'(i) == post_rptr))
            else $error("posterior read of column %0d with its write queued", s1_column);
      end
      assert (msg_count <= (MP+1)'(MSG_DEPTH))
        else $error("message write queue overflow");
      assert (post_count <= (PP+1)'(POST_DEPTH))
        else $error("posterior write queue overflow");
      if (first_wait)
        assert (!held_valid || (w_load && w_source == SOURCE_HELD))
          else $error("held first write overwritten");
      if (v_valid[3] && v_last[3] && v_k[3] != 3'd0)
        assert (!back_active[v_half[3]] || (step_go && slot == v_half[3] && back_k[slot] == 3'd0))
          else $error("backward pass started on a busy half");
      assert (unload_count <= 2'(UNLOAD_DEPTH))
        else $error("unload queue overflow");
    end
  end

endmodule
