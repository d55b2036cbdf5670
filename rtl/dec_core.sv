// Layered decoder core: lanes, shifter, control and the three memories.
module dec_core #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,             // synchronous core reset, active high
  input  logic                 rst_stage_n,     // asynchronous reset stage, for assertions
  input  logic                 scan_en,         // clock-gate test enable

  // FRAME CONTROL
  input  logic                 decode_start,    // one-cycle pulse: load phase finished, last load write issued
  input  logic [8:0]           iterations,      // stable for the whole frame (1 to 500)
  input  logic [11:0]          circulants,      // stable for the whole frame; 0 or above 2048 is table error 4 at decode start
  output logic                 decoding,        // high from decode_start until the last column is accepted

  // LOAD WRITES (load phase only; always accepted, at most one per cycle)
  input  logic                 post_load_valid,
  input  logic [5:0]           post_load_column,
  input  logic [8*LANES-1:0]   post_load_data,  // lane t in bits 8t+7:8t, rotation 0; dec_core resets rot[column] to 0

  // DEGREE-ONE ACCESS (syndrome and load phases only; always accepted, at most one per cycle)
  input  logic                 deg1_valid,
  input  logic                 deg1_write,
  input  logic [7:0]           deg1_address,
  input  logic [511:0]         deg1_wdata,      // half 0 in 255:0, half 1 in 511:256
  output logic                 deg1_rvalid,     // read data valid, a fixed number of cycles after the read request
  output logic [511:0]         deg1_rdata,

  // CODE TABLE ACCESS (only requested while no frame is busy; one at a time)
  input  logic                 table_valid,     // one-cycle request
  input  logic                 table_write,
  input  logic [10:0]          table_index,
  input  logic [11:0]          table_wfields,   // {end mark, shift[4:0], column[5:0]}
  output logic                 table_done,      // one-cycle pulse, within 8 cycles of the request
  output logic [11:0]          table_rfields,   // valid with table_done on a read

  // UNLOAD (columns 0 to 63 in order after decoding; all zero after a table error)
  output logic                 column_valid,
  output logic [LANES-1:0]     column_bits,     // bit t = decision of core variable column*Z + t
  input  logic                 column_ready,

  // STATUS (valid from the first column_valid of a frame until the next decode_start)
  output logic [3:0]           error_code,
  output logic [8:0]           error_layer,
  output logic [8:0]           iterations_done
);

  localparam int MSG_DEPTH = 10;
  localparam int MSG_DRAIN = 6;
  localparam int POST_DEPTH = 6;
  localparam int POST_STALL = 3;

  // CONTROL SIGNALS
  logic          lanes_enable;
  logic          msg_ce;
  logic          msg_we;
  logic [10:0]   msg_address;
  logic          msg_read_load;
  logic [11:0]   msg_write_fields;
  logic [11:0]   msg_read_fields;
  logic          post_write_load;
  logic          post_take_port;
  logic          post_take_lanes;
  logic [1:0]    post_ce;
  logic [1:0]    post_we;
  logic [5:0]    post_address_0;
  logic [5:0]    post_address_1;
  logic [2:0]    post_word_select;
  logic          d1_read;
  logic [7:0]    d1_address;
  logic [4:0]    shift_amount;
  logic [4:0]    shift_keep;
  logic                  rold_zero;
  logic                  q_load;
  logic [13:0]           push;
  logic                  f_load;
  logic                  f_init;
  logic                  f_init_half;
  logic [13:0]           step_next;
  logic                  step_seed;
  logic                  first_hold;
  logic [POST_DEPTH-1:0] post_push;
  logic [POST_DEPTH+2:0] post_select;
  logic [MSG_DEPTH-1:0]  msg_load;
  logic [MSG_DEPTH-1:0]  msg_take_first;
  logic [MSG_DEPTH-1:0]  msg_select;

  // DATAPATH WORDS
  logic [5*LANES-1:0]  read_messages;
  logic [5*LANES-1:0]  write_messages;
  logic [8*LANES-1:0]  post_word;
  logic [8*LANES-1:0]  lane_word;
  logic [8*LANES-1:0]  shifted;
  logic [12*LANES-1:0] l1;
  logic [LANES-1:0]    unload_signs;

  dec_ctrl #(
    .LANES      (LANES),
    .MSG_DEPTH  (MSG_DEPTH),
    .MSG_DRAIN  (MSG_DRAIN),
    .POST_DEPTH (POST_DEPTH),
    .POST_STALL (POST_STALL)
  ) u_dec_ctrl (
    .clk              (clk),
    .rst              (rst),
    .rst_stage_n      (rst_stage_n),
    .scan_en          (scan_en),
    .decode_start     (decode_start),
    .iterations       (iterations),
    .circulants       (circulants),
    .decoding         (decoding),
    .lanes_enable     (lanes_enable),
    .post_load_valid  (post_load_valid),
    .post_load_column (post_load_column),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wfields    (table_wfields),
    .table_done       (table_done),
    .table_rfields    (table_rfields),
    .unload_signs     (unload_signs),
    .column_valid     (column_valid),
    .column_bits      (column_bits),
    .column_ready     (column_ready),
    .error_code       (error_code),
    .error_layer      (error_layer),
    .iterations_done  (iterations_done),
    .msg_ce           (msg_ce),
    .msg_we           (msg_we),
    .msg_address      (msg_address),
    .msg_read_load    (msg_read_load),
    .msg_write_fields (msg_write_fields),
    .msg_read_fields  (msg_read_fields),
    .post_write_load  (post_write_load),
    .post_take_port   (post_take_port),
    .post_take_lanes  (post_take_lanes),
    .post_ce          (post_ce),
    .post_we          (post_we),
    .post_address_0   (post_address_0),
    .post_address_1   (post_address_1),
    .post_word_select (post_word_select),
    .d1_read          (d1_read),
    .d1_address       (d1_address),
    .shift_amount     (shift_amount),
    .shift_keep       (shift_keep),
    .rold_zero        (rold_zero),
    .q_load           (q_load),
    .push             (push),
    .f_load           (f_load),
    .f_init           (f_init),
    .f_init_half      (f_init_half),
    .step_select      (),
    .step_next        (step_next),
    .step_seed        (step_seed),
    .first_hold       (first_hold),
    .post_push        (post_push),
    .post_select      (post_select),
    .msg_load         (msg_load),
    .msg_take_first   (msg_take_first),
    .msg_select       (msg_select)
  );

  // MEMORIES
  msg_mem #(
    .LANES (LANES)
  ) u_msg_mem (
    .clk            (clk),
    .scan_en        (scan_en),
    .ce             (msg_ce),
    .we             (msg_we),
    .address        (msg_address),
    .read_load      (msg_read_load),
    .read_messages  (read_messages),
    .read_fields    (msg_read_fields),
    .write_messages (write_messages),
    .write_fields   (msg_write_fields)
  );

  post_mem #(
    .LANES (LANES)
  ) u_post_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_load  (post_write_load),
    .take_port   (post_take_port),
    .take_lanes  (post_take_lanes),
    .port_word   (post_load_data),
    .lane_word   (lane_word),
    .ce          (post_ce),
    .we          (post_we),
    .address_0   (post_address_0),
    .address_1   (post_address_1),
    .word_select (post_word_select),
    .word        (post_word)
  );

  deg1_mem #(
    .LANES (LANES)
  ) u_deg1_mem (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .port_valid      (deg1_valid),
    .port_write      (deg1_write),
    .port_address    (deg1_address),
    .port_wdata      (deg1_wdata),
    .port_rvalid     (deg1_rvalid),
    .port_rdata      (deg1_rdata),
    .decoder_read    (d1_read),
    .decoder_address (d1_address),
    .l1              (l1)
  );

  // LANE CLOCK ENABLES
  // Reset holds the lane enable high so that the lanes and shifter see every reset edge.
  // Each lane has one gate of its own on this enable, and the enables of the lanes' gated
  // registers are ANDed with it here, once for all lanes. Two latch-based gates in series
  // give the same clock as one gate on the AND of their enables when both share scan_en.
  logic                  lane_enable;
  logic                  lane_q_load;
  logic [13:0]           lane_push;
  logic                  lane_f_load;
  logic                  lane_first_hold;
  logic [POST_DEPTH-1:0] lane_post_push;
  logic [MSG_DEPTH-1:0]  lane_msg_load;

  assign lane_enable = lanes_enable | rst;
  assign lane_q_load = q_load & lane_enable;
  assign lane_push = push & {14{lane_enable}};
  assign lane_f_load = f_load & lane_enable;
  assign lane_first_hold = first_hold & lane_enable;
  assign lane_post_push = post_push & {POST_DEPTH{lane_enable}};
  assign lane_msg_load = msg_load & {MSG_DEPTH{lane_enable}};

  // SHIFTER
  shifter #(
    .LANES (LANES)
  ) u_shifter (
    .clk      (clk),
    .enable   (lane_enable),
    .scan_en  (scan_en),
    .word_in  (post_word),
    .amount   (shift_amount),
    .keep     (shift_keep),
    .word_out (shifted)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The step select reaches every lane's stack from a register of its own, placed with the
    // lane. Keep stops synthesis from merging the equal copies back into one.
    logic [13:0] step_select_lane;

    (* keep *) always_ff @(posedge clk)
      if (rst)
        step_select_lane <= '0;
      else
        step_select_lane <= step_next;

    lane #(
      .MSG_DEPTH  (MSG_DEPTH),
      .POST_DEPTH (POST_DEPTH)
    ) u_lane (
      .clk            (clk),
      .enable         (lane_enable),
      .scan_en        (scan_en),
      .post_in        (shifted[8*lane +: 8]),
      .rold_in        (read_messages[5*lane +: 5]),
      .l1_in          (l1[12*lane +: 12]),
      .rold_zero      (rold_zero),
      .q_load         (lane_q_load),
      .push           (lane_push),
      .f_load         (lane_f_load),
      .f_init         (f_init),
      .f_init_half    (f_init_half),
      .step_select    (step_select_lane),
      .step_seed      (step_seed),
      .first_hold     (lane_first_hold),
      .post_push      (lane_post_push),
      .post_select    (post_select),
      .msg_load       (lane_msg_load),
      .msg_take_first (msg_take_first),
      .msg_select     (msg_select),
      .post_wdata     (lane_word[8*lane +: 8]),
      .msg_wdata      (write_messages[5*lane +: 5])
    );

    assign unload_signs[lane] = shifted[8*lane + 7];
  end

endmodule
