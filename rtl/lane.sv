// One decoder lane: check t of every layer, with its edge stack and write queues.
module lane #(
  parameter int MSG_DEPTH = 10,
  parameter int POST_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  enable,         // lane clock gate, held open in reset
  input  logic                  scan_en,

  // DATA IN
  input  logic [7:0]            post_in,        // shifter register of this lane
  input  logic [4:0]            rold_in,        // message read register of this lane
  input  logic [11:0]           l1_in,          // degree-one LLRs of both halves

  // Q AND FORWARD PASS
  input  logic                  rold_zero,
  input  logic                  q_load,
  input  logic [13:0]           push,           // one-hot stack entry 7h + k
  input  logic                  f_load,
  input  logic                  f_init,         // take the degree-one LLR, not the forward total
  input  logic                  f_init_half,

  // BACKWARD PASS
  input  logic [13:0]           step_select,    // one-hot stack entry
  input  logic                  step_seed,

  // POSTERIOR WRITES
  input  logic                  first_hold,
  input  logic [POST_DEPTH-1:0] post_push,      // one-hot queue entry
  input  logic [POST_DEPTH+2:0] post_select,    // one-hot: held, first, queue entries, step

  // MESSAGE WRITES
  input  logic [MSG_DEPTH-1:0]  msg_load,       // one-hot queue entry
  input  logic [MSG_DEPTH-1:0]  msg_take_first,
  input  logic [MSG_DEPTH-1:0]  msg_select,     // one-hot queue entry

  // DATA OUT
  output logic [7:0]            post_wdata,
  output logic [4:0]            msg_wdata
);

  // Q, F and the backward and extrinsic totals are kept as sign and magnitude,
  // the form the box-plus takes, and the messages as two's complement.
  function automatic logic [7:0] magnitude8(input logic signed [8:0] x);
    logic [8:0] negated;
    logic [6:0] magnitude;
    negated = -x;
    magnitude = (x[8] ? (negated > 9'd127) : (x > 9'sd127)) ? 7'd127 : (x[8] ? negated[6:0] : x[6:0]);
    return {x[8], magnitude};
  endfunction

  function automatic logic [5:0] magnitude6(input logic signed [5:0] x);
    logic [5:0] negated;
    negated = -x;
    return {x[5], x[5] ? negated[4:0] : x[4:0]};
  endfunction

  function automatic logic signed [4:0] saturate5(input logic signed [5:0] x);
    if (x > 6'sd15)
      return 5'sd15;
    else if (x < -6'sd15)
      return -5'sd15;
    else
      return x[4:0];
  endfunction

  // sat5 of a sign-and-magnitude total, as two's complement
  function automatic logic signed [4:0] message(input logic [5:0] x);
    logic [4:0] magnitude;
    magnitude = (x[4:0] > 5'd15) ? 5'd15 : x[4:0];
    return x[5] ? -magnitude : magnitude;
  endfunction

  // sat8(Q + R) for Q as sign and magnitude
  function automatic logic signed [7:0] posterior(input logic [7:0] q, input logic signed [4:0] r);
    logic signed [8:0] sum;
    sum = 9'(r) + (q[7] ? -9'({2'b0, q[6:0]}) : 9'({2'b0, q[6:0]}));
    if (sum > 9'sd127)
      return 8'sd127;
    else if (sum < -9'sd127)
      return -8'sd127;
    else
      return sum[7:0];
  endfunction

  // LANE CLOCK
  // Registers without an enable of their own run on this gate. The gated registers below
  // take clk directly, since their enables already include the lane enable.
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // OLD MESSAGE DELAY
  // Three stages carry the old message from the posterior read to the Q stage.
  logic signed [4:0] rold_read;
  logic signed [4:0] rold_word;
  logic signed [4:0] rold_shift;

  always_ff @(posedge lane_clk) begin
    rold_read <= rold_zero ? 5'sd0 : rold_in;
    rold_word <= rold_read;
    rold_shift <= rold_word;
  end

  // Q STAGE
  logic       q_clk;
  logic [7:0] q_reg;

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (q_load),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  // sat8(P - Rold), kept as sign and magnitude
  always_ff @(posedge q_clk)
    q_reg <= magnitude8(9'(signed'(post_in)) - 9'(rold_shift));

  // FORWARD PASS
  // r_last holds sat5(F) beside F, ready for a layer's first write.
  logic              f_clk;
  logic [5:0]        f_reg;
  logic [5:0]        f_next;
  logic signed [5:0] l1;
  logic signed [4:0] r_last;

  box_plus #(.A_WIDTH(6), .B_WIDTH(8), .Y_WIDTH(6)) u_forward (
    .clk (lane_clk),
    .a   (f_reg),
    .b   (q_reg),
    .y   (f_next)
  );

  clock_gate u_f_gate (
    .clk         (clk),
    .enable      (f_load),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  assign l1 = f_init_half ? l1_in[11:6] : l1_in[5:0];

  always_ff @(posedge f_clk) begin
    f_reg <= f_init ? magnitude6(l1) : f_next;
    r_last <= f_init ? saturate5(l1) : message(f_next);
  end

  // EDGE STACK
  // Seven entries per half are enough, since a layer's last Q stays in q_reg.
  // Every entry has its own clock gate, so a push needs no multiplexer.
  logic [13:0] stack [14];   // {Q, F}

  for (genvar e = 0; e < 14; e++) begin : g_entry
    logic        entry_clk;
    logic [13:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {q_reg, f_reg};

    assign stack[e] = entry;
  end

  // BACKWARD AND EXTRINSIC PASS
  logic [13:0]       step_entry;
  logic [7:0]        step_q;
  logic [5:0]        step_f;
  logic [7:0]        b_in;
  logic [7:0]        b_next;
  logic [5:0]        e_next;
  logic [7:0]        b_reg;
  logic signed [4:0] r_step;
  logic [7:0]        q_stage;
  logic [7:0]        q_out;

  always_comb begin
    step_entry = '0;
    for (int e = 0; e < 14; e++)
      step_entry |= stack[e] & {14{step_select[e]}};
  end

  assign {step_q, step_f} = step_entry;
  assign b_in = step_seed ? q_reg : b_reg;

  box_plus #(.A_WIDTH(8), .B_WIDTH(8), .Y_WIDTH(8)) u_backward (
    .clk (lane_clk),
    .a   (step_q),
    .b   (b_in),
    .y   (b_next)
  );

  box_plus #(.A_WIDTH(6), .B_WIDTH(8), .Y_WIDTH(6)) u_extrinsic (
    .clk (lane_clk),
    .a   (step_f),
    .b   (b_in),
    .y   (e_next)
  );

  always_ff @(posedge lane_clk) begin
    q_stage <= step_q;
    q_out <= q_stage;
    b_reg <= b_next;
    r_step <= message(e_next);
  end

  // NEW MESSAGES AND POSTERIORS
  logic signed [4:0] r_first;
  logic signed [7:0] p_first;
  logic signed [7:0] p_step;

  assign r_first = r_last;
  assign p_first = posterior(q_reg, r_last);
  assign p_step = posterior(q_out, r_step);

  // POSTERIOR WRITE QUEUE
  logic              held_clk;
  logic signed [7:0] p_held;
  logic [7:0]        post_queue [POST_DEPTH];

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (first_hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk)
    p_held <= p_first;

  for (genvar i = 0; i < POST_DEPTH; i++) begin : g_post
    logic       entry_clk;
    logic [7:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (post_push[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= p_step;

    assign post_queue[i] = entry;
  end

  always_comb begin
    post_wdata = (p_held & {8{post_select[0]}}) | (p_first & {8{post_select[1]}})
                 | (p_step & {8{post_select[POST_DEPTH+2]}});
    for (int i = 0; i < POST_DEPTH; i++)
      post_wdata |= post_queue[i] & {8{post_select[i+2]}};
  end

  // MESSAGE WRITE QUEUE
  logic [4:0] msg_queue [MSG_DEPTH];

  for (genvar i = 0; i < MSG_DEPTH; i++) begin : g_msg
    logic       entry_clk;
    logic [4:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (msg_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= msg_take_first[i] ? r_first : r_step;

    assign msg_queue[i] = entry;
  end

  always_comb begin
    msg_wdata = '0;
    for (int i = 0; i < MSG_DEPTH; i++)
      msg_wdata |= msg_queue[i] & {5{msg_select[i]}};
  end

endmodule
