// Decoder sequencing: reads, memory slots, write order, scoreboard, rotations and table checks.
module dec_ctrl #(
  parameter int LANES = 32,
  parameter int MSG_DEPTH = 10,
  parameter int POST_DEPTH = 4,
  parameter int POST_STALL = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  // FRAME CONTROL
  input  logic                          decode_start,
  input  logic [8:0]                    iterations,
  input  logic [11:0]                   circulants,
  output logic                          decoding,
  output logic                          lanes_enable,

  // LOAD WRITES
  input  logic                          post_load_valid,
  input  logic [5:0]                    post_load_column,

  // CODE TABLE ACCESS
  input  logic                          table_valid,
  input  logic                          table_write,
  input  logic [10:0]                   table_index,
  input  logic [11:0]                   table_wfields,
  output logic                          table_done,
  output logic [11:0]                   table_rfields,

  // UNLOAD
  input  logic [LANES-1:0]              unload_signs,
  output logic                          column_valid,
  output logic [LANES-1:0]              column_bits,
  input  logic                          column_ready,

  // STATUS
  output logic [3:0]                    error_code,
  output logic [8:0]                    error_layer,
  output logic [8:0]                    iterations_done,

  // MESSAGE MEMORY
  output logic                          msg_ce,
  output logic                          msg_we,
  output logic [10:0]                   msg_address,
  output logic                          msg_read_load,
  output logic                          msg_write_load,
  output logic                          msg_write_zero,
  output logic [11:0]                   msg_write_fields,
  input  logic [11:0]                   msg_read_fields,

  // POSTERIOR MEMORY
  output logic                          post_write_load,
  output logic                          post_write_port,
  output logic [1:0]                    post_ce,
  output logic [1:0]                    post_we,
  output logic [5:0]                    post_address_0,
  output logic [5:0]                    post_address_1,
  output logic                          post_bypass,
  output logic                          post_bank,

  // DEGREE-ONE MEMORY
  output logic                          d1_read,
  output logic [7:0]                    d1_address,

  // SHIFTER
  output logic [4:0]                    shift_amount,

  // LANE CONTROL
  output logic                          rold_zero,
  output logic                          q_load,
  output logic                          push,
  output logic                          push_half,
  output logic [2:0]                    push_slot,
  output logic                          f_update,
  output logic                          f_init,
  output logic                          f_init_half,
  output logic                          step_half,
  output logic [2:0]                    step_slot,
  output logic                          step_seed,
  output logic                          first_hold,
  output logic [1:0]                    post_source,
  output logic                          post_push,
  output logic [$clog2(POST_DEPTH)-1:0] post_write_slot,
  output logic [$clog2(POST_DEPTH)-1:0] post_read_slot,
  output logic                          msg_push_first,
  output logic [$clog2(MSG_DEPTH)-1:0]  msg_first_slot,
  output logic                          msg_push_step,
  output logic [$clog2(MSG_DEPTH)-1:0]  msg_step_slot,
  output logic [$clog2(MSG_DEPTH)-1:0]  msg_read_slot
);

  localparam int MP = $clog2(MSG_DEPTH);
  localparam int PP = $clog2(POST_DEPTH);
  localparam int UNLOAD_DEPTH = 4;
  localparam int LAYERS = 448;

  localparam logic [1:0] SOURCE_HELD = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_QUEUE = 2'd2;
  localparam logic [1:0] SOURCE_STEP = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    UNLOAD
  } state_t;

  function automatic logic [MP-1:0] msg_next(input logic [MP-1:0] slot_number);
    return (slot_number == MP'(MSG_DEPTH - 1)) ? '0 : slot_number + 1'b1;
  endfunction

  function automatic logic [PP-1:0] post_next(input logic [PP-1:0] slot_number);
    return (slot_number == PP'(POST_DEPTH - 1)) ? '0 : slot_number + 1'b1;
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
  state_t      state;
  logic        start;
  logic [2:0]  init;           // first degree-one read, then the first forward total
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

  // TABLE CHECKS
  logic [5:0]  layer_columns [8];
  logic        repeated;
  logic [3:0]  s1_code;
  logic        s1_error;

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

  // SCOREBOARD AND ROTATIONS
  logic [63:0] pending;
  logic [4:0]  rot [64];

  // POSTERIOR READ PIPELINE (v1 is the cycle after the read)
  logic        v_valid [1:5];
  logic [5:0]  v_column [1:4];
  logic [4:0]  v_shift [1:4];
  logic        v_last [1:5];
  logic [2:0]  v_k [1:4];
  logic        v_half [1:4];
  logic [10:0] v_index [1:4];
  logic [4:0]  amount_next;

  // EDGE STACK MIRROR
  logic [5:0]  mirror_column [2][7];
  logic [4:0]  mirror_shift [2][7];
  logic [10:0] mirror_base [2];

  // BACKWARD PASS
  logic        back_active [2];
  logic [2:0]  back_k [2];
  logic        back_seed [2];
  logic        step_go;
  logic        x_valid [1:2];
  logic [5:0]  x_column [1:2];
  logic [4:0]  x_shift [1:2];
  logic [10:0] x_index [1:2];

  // POSTERIOR WRITES
  logic        w_valid;
  logic [5:0]  w_column;
  logic        w_issue;
  logic        w_load;
  logic [1:0]  w_source;
  logic [5:0]  w_load_column;
  logic        held_valid;
  logic [5:0]  held_column;
  logic [5:0]  post_columns [POST_DEPTH];
  logic [PP-1:0] post_rptr;
  logic [PP-1:0] post_wptr;
  logic [PP:0]   post_count;
  logic        fast_valid;
  logic        read_candidate;

  // MESSAGE WRITES
  logic [10:0] msg_index [MSG_DEPTH];
  logic [11:0] msg_fields [MSG_DEPTH];
  logic [MP-1:0] msg_rptr;
  logic [MP-1:0] msg_wptr;
  logic [MP:0]   msg_count;
  logic        msg_pop;
  logic        mw_valid;
  logic [10:0] mw_address;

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
  logic [2:0]  unload_outstanding;
  logic        unload_issue;
  logic        unload_pop;
  logic        u_valid [1:3];
  logic [LANES-1:0] unload_fifo [UNLOAD_DEPTH];
  logic [1:0]  unload_rptr;
  logic [1:0]  unload_wptr;
  logic [2:0]  unload_count;

  // DEGREE-ONE READS
  logic [7:0]  d1_next;

  // READ ISSUE
  logic        r0_final_next;
  logic        read_go;
  logic        s1_issue;
  logic        column_clear;
  logic        post_room;

  assign r0_final_next = ({1'b0, read_index} == circulants - 12'd1);
  assign post_room = post_count < (PP+1)'(POST_STALL);
  assign column_clear = !pending[s1_column]
                        || (w_load && w_load_column == s1_column && !(w_valid && w_column[0] == s1_column[0]));
  assign s1_issue = s1_valid && slot && !s1_error && column_clear && post_room;

  // A layer's first read waits for its stack half (see half_wait).
  assign read_go = slot && (state == RUN) && reading && !failed && (!s1_valid || s1_issue)
                   && (next_k != 4'd0 || half_wait[next_half] == 4'd0);

  // POSTERIOR WRITE ARBITRATION
  // A write register whose bank meets a read waits for the next (write) edge.
  // The candidate read is taken from the scoreboard alone, so a read that waits
  // for its column does not hold up the write register. A read that takes its
  // word from the register being loaded (column_clear) must then avoid the bank
  // of the write leaving the register at the same edge.
  assign fast_valid = v_valid[4] && v_last[4];
  assign read_candidate = slot && s1_valid && !s1_error && post_room && !pending[s1_column];
  assign w_issue = w_valid && !(read_candidate && s1_column[0] == w_column[0]);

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
        w_load_column = post_columns[post_rptr];
      end else if (x_valid[2]) begin
        w_load = 1'b1;
        w_source = SOURCE_STEP;
        w_load_column = x_column[2];
      end
    end
  end

  assign first_hold = fast_valid && !(w_load && w_source == SOURCE_FIRST);
  assign post_push = x_valid[2] && !(w_load && w_source == SOURCE_STEP);
  assign post_source = w_source;
  assign post_write_slot = post_wptr;
  assign post_read_slot = post_rptr;
  assign post_write_load = w_load || post_load_valid;
  assign post_write_port = post_load_valid;

  // POSTERIOR BANK PORTS
  logic       bank_read;
  logic       bank_read_bank;
  logic [4:0] bank_read_address;

  always_comb begin
    bank_read = (s1_issue || (unload_issue && !failed));
    bank_read_bank = s1_issue ? s1_column[0] : unload_column[0];
    bank_read_address = s1_issue ? s1_column[5:1] : unload_column[5:1];
    for (int b = 0; b < 2; b++) begin
      post_ce[b] = (bank_read && bank_read_bank == 1'(b)) || (w_issue && w_column[0] == 1'(b));
      post_we[b] = w_issue && w_column[0] == 1'(b);
    end
    post_address_0 = {1'b0, (bank_read && !bank_read_bank) ? bank_read_address : w_column[5:1]};
    post_address_1 = {1'b0, (bank_read && bank_read_bank) ? bank_read_address : w_column[5:1]};
  end

  // MESSAGE PORT
  assign msg_pop = slot && (state == RUN) && (msg_count != '0);
  assign table_go = slot && table_pending && (state == IDLE);
  assign msg_address = slot ? ((state == RUN) ? read_index : table_index_q) : mw_address;
  assign msg_ce = slot ? (read_go || (table_go && !table_is_write)) : mw_valid;
  assign msg_we = !slot && mw_valid;
  assign msg_write_load = msg_pop || (table_go && table_is_write);
  assign msg_write_zero = !msg_pop;
  assign msg_write_fields = msg_pop ? msg_fields[msg_rptr] : table_fields_q;
  assign msg_read_slot = msg_rptr;
  assign msg_push_first = fast_valid;
  assign msg_first_slot = msg_wptr;
  assign msg_push_step = x_valid[2];
  assign msg_step_slot = fast_valid ? msg_next(msg_wptr) : msg_wptr;
  assign table_rfields = msg_read_fields;

  // LANE CONTROL
  assign rold_zero = (s1_iteration == 9'd0);
  assign q_load = v_valid[3];
  assign push = v_valid[4] && !v_last[4] && (v_k[4] != 3'd7);
  assign push_half = v_half[4];
  assign push_slot = v_k[4];
  assign f_update = v_valid[5] && !v_last[5];
  assign f_init = init[2] || fast_valid;
  assign f_init_half = !init[2] && !v_half[4];
  assign step_go = back_active[slot];
  assign step_half = slot;
  assign step_slot = back_k[slot];
  assign step_seed = back_seed[slot];

  // The next pair of layers is read when the odd layer of the current pair takes its LLR.
  assign d1_read = init[0] || (fast_valid && v_half[4] == 1'b0);
  assign d1_address = init[0] ? 8'd0 : d1_next;

  // UNLOAD
  assign unload_issue = (state == UNLOAD) && !unload_column[6] && (unload_outstanding < 3'(UNLOAD_DEPTH));
  assign column_valid = unload_count != 3'd0;
  assign column_bits = unload_fifo[unload_rptr];
  assign unload_pop = column_valid && column_ready;

  assign drained = (!reading || failed) && !r0_valid && !s1_valid
                   && !v_valid[1] && !v_valid[2] && !v_valid[3] && !v_valid[4] && !v_valid[5]
                   && !back_active[0] && !back_active[1] && !x_valid[1] && !x_valid[2]
                   && !w_valid && !held_valid && (post_count == '0) && (msg_count == '0) && !mw_valid;

  assign lanes_enable = (state != IDLE) || start;

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      start <= 1'b0;
      init <= 3'd0;
      reading <= 1'b0;
      failed <= 1'b0;
      decoding <= 1'b0;
      error_code <= 4'd0;
      error_layer <= 9'd0;
      iterations_done <= 9'd0;
    end else begin
      start <= decode_start;
      init <= {init[1:0], 1'b0};
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            decoding <= 1'b1;
            reading <= !start_bad;
            failed <= start_bad;
            init[0] <= !start_bad;
          end
        end
        RUN: begin
          if (read_go && r0_final_next && read_iteration + 9'd1 == iterations)
            reading <= 1'b0;
          if (s1_error)
            failed <= 1'b1;
          if (drained) begin
            state <= UNLOAD;
            error_code <= code;
            error_layer <= code_layer;
            iterations_done <= failed ? code_iteration : iterations;
          end
        end
        default: begin
          if (unload_pop && unload_accepted == 6'd63) begin
            state <= IDLE;
            decoding <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      code <= start_bad ? 4'd4 : 4'd0;
      code_layer <= 9'd0;
      code_iteration <= 9'd0;
    end else if (s1_error) begin
      code <= s1_code;
      code_layer <= s1_layer;
      code_iteration <= s1_iteration;
    end
  end

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      s1_valid <= 1'b0;
      half_wait[0] <= 4'd0;
      half_wait[1] <= 4'd0;
    end else begin
      r0_valid <= read_go;
      if (r0_valid)
        s1_valid <= 1'b1;
      else if (s1_issue || s1_error)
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
    end else if (read_go) begin
      if (r0_final_next) begin
        read_index <= 11'd0;
        read_iteration <= read_iteration + 9'd1;
      end else begin
        read_index <= read_index + 11'd1;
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
      s1_final <= r0_final;
    end

    if (s1_issue) begin
      position_k <= next_k;
      position_layer <= next_layer;
      position_half <= next_half;
      layer_columns[s1_k[2:0]] <= s1_column;
    end
  end

  // SCOREBOARD, ROTATIONS AND READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= '0;
    end else begin
      if (w_load && !post_load_valid)
        pending[w_load_column] <= 1'b0;
      if (s1_issue)
        pending[s1_column] <= 1'b1;
    end

    if (post_load_valid)
      rot[post_load_column] <= 5'd0;
    else if (s1_issue)
      rot[s1_column] <= s1_shift;

    if (s1_issue) begin
      amount_next <= rotation(s1_shift, rot[s1_column]);
      post_bank <= s1_column[0];
      post_bypass <= (w_load && w_load_column == s1_column) || (w_valid && !w_issue && w_column == s1_column);
    end else if (unload_issue) begin
      amount_next <= rotation(5'd0, rot[unload_column[5:0]]);
      post_bank <= unload_column[0];
      post_bypass <= 1'b0;
    end
    shift_amount <= amount_next;

    if (rst) begin
      for (int i = 1; i <= 5; i++)
        v_valid[i] <= 1'b0;
    end else begin
      v_valid[1] <= s1_issue;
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

  // EDGE STACK MIRROR AND BACKWARD PASS
  always_ff @(posedge clk) begin
    if (push) begin
      mirror_column[v_half[4]][v_k[4]] <= v_column[4];
      mirror_shift[v_half[4]][v_k[4]] <= v_shift[4];
      if (v_k[4] == 3'd0)
        mirror_base[v_half[4]] <= v_index[4];
    end

    if (rst) begin
      back_active[0] <= 1'b0;
      back_active[1] <= 1'b0;
      x_valid[1] <= 1'b0;
      x_valid[2] <= 1'b0;
    end else begin
      if (step_go) begin
        back_k[slot] <= back_k[slot] - 3'd1;
        back_seed[slot] <= 1'b0;
        if (back_k[slot] == 3'd0)
          back_active[slot] <= 1'b0;
      end
      // The pass starts with Q of the last edge in q_reg as the first backward total.
      if (v_valid[3] && v_last[3] && v_k[3] != 3'd0) begin
        back_active[v_half[3]] <= 1'b1;
        back_k[v_half[3]] <= v_k[3] - 3'd1;
        back_seed[v_half[3]] <= 1'b1;
      end
      x_valid[1] <= step_go;
      x_valid[2] <= x_valid[1];
    end

    x_column[1] <= mirror_column[slot][back_k[slot]];
    x_shift[1] <= mirror_shift[slot][back_k[slot]];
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
      if (first_hold)
        held_valid <= 1'b1;
      else if (w_load && w_source == SOURCE_HELD)
        held_valid <= 1'b0;
      if (post_push)
        post_wptr <= post_next(post_wptr);
      if (w_load && w_source == SOURCE_QUEUE)
        post_rptr <= post_next(post_rptr);
      post_count <= post_count + (PP+1)'(post_push) - (PP+1)'(w_load && w_source == SOURCE_QUEUE);
    end
    if (post_load_valid)
      w_column <= post_load_column;
    else if (w_load)
      w_column <= w_load_column;
    if (first_hold)
      held_column <= v_column[4];
    if (post_push)
      post_columns[post_wptr] <= x_column[2];
  end

  // MESSAGE WRITE QUEUE AND TABLE ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_rptr <= '0;
      msg_wptr <= '0;
      msg_count <= '0;
      mw_valid <= 1'b0;
      msg_read_load <= 1'b0;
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
      if (msg_write_load)
        mw_valid <= 1'b1;
      else if (!slot)
        mw_valid <= 1'b0;
      msg_read_load <= slot && msg_ce;
      if (table_valid)
        table_pending <= 1'b1;
      else if (table_go)
        table_pending <= 1'b0;
      table_step <= table_go;
      table_done <= table_step;
    end

    if (fast_valid) begin
      msg_index[msg_wptr] <= v_index[4];
      msg_fields[msg_wptr] <= {1'b1, v_shift[4], v_column[4]};
    end
    if (x_valid[2]) begin
      msg_index[msg_step_slot] <= x_index[2];
      msg_fields[msg_step_slot] <= {1'b0, x_shift[2], x_column[2]};
    end
    if (msg_write_load)
      mw_address <= msg_pop ? msg_index[msg_rptr] : table_index_q;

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
  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid[1] <= 1'b0;
      u_valid[2] <= 1'b0;
      u_valid[3] <= 1'b0;
      unload_rptr <= 2'd0;
      unload_wptr <= 2'd0;
      unload_count <= 3'd0;
      unload_outstanding <= 3'd0;
    end else begin
      u_valid[1] <= unload_issue;
      u_valid[2] <= u_valid[1];
      u_valid[3] <= u_valid[2];
      if (u_valid[3])
        unload_wptr <= unload_wptr + 2'd1;
      if (unload_pop)
        unload_rptr <= unload_rptr + 2'd1;
      unload_count <= unload_count + 3'(u_valid[3]) - 3'(unload_pop);
      unload_outstanding <= unload_outstanding + 3'(unload_issue) - 3'(unload_pop);
    end

    if (u_valid[3])
      unload_fifo[unload_wptr] <= failed ? '0 : unload_signs;

    if (state != UNLOAD) begin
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
      if (push)
        unread[push_half][push_slot] <= 1'b1;
      if (w_load) begin
        w_first <= (w_source == SOURCE_FIRST) || (w_source == SOURCE_HELD);
        w_age <= (w_source == SOURCE_HELD) ? held_age + 5'd1 : 5'd4;
      end else if (w_issue) begin
        w_first <= 1'b0;
      end else begin
        w_age <= w_age + 5'd1;
      end
    end
    if (first_hold)
      held_age <= 5'd4;
    else
      held_age <= held_age + 5'd1;

    if (!rst) begin
      if (push)
        assert (!unread[push_half][push_slot] || (step_go && slot == push_half && back_k[slot] == push_slot))
          else $error("edge stack entry %0d of half %0d overwritten before its backward step", push_slot, push_half);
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
      if (first_hold)
        assert (!held_valid || (w_load && w_source == SOURCE_HELD))
          else $error("held first write overwritten");
      if (v_valid[3] && v_last[3] && v_k[3] != 3'd0)
        assert (!back_active[v_half[3]] || (step_go && slot == v_half[3] && back_k[slot] == 3'd0))
          else $error("backward pass started on a busy half");
    end
  end

endmodule
