// One decoder lane: check t of every layer, with its edge stack and write queues.
module lane #(
  parameter int MSG_DEPTH = 10,
  parameter int POST_DEPTH = 4
) (
  input  logic                          clk,

  // DATA IN
  input  logic [7:0]                    post_in,        // shifter register of this lane
  input  logic [4:0]                    rold_in,        // message read register of this lane
  input  logic [11:0]                   l1_in,          // degree-one LLRs of both halves

  // Q AND FORWARD PASS
  input  logic                          rold_zero,
  input  logic                          q_load,
  input  logic                          push,
  input  logic                          push_half,
  input  logic [2:0]                    push_slot,
  input  logic                          f_update,
  input  logic                          f_init,
  input  logic                          f_init_half,

  // BACKWARD PASS
  input  logic                          step_half,
  input  logic [2:0]                    step_slot,
  input  logic                          step_seed,

  // POSTERIOR WRITES
  input  logic                          first_hold,
  input  logic [1:0]                    post_source,
  input  logic                          post_push,
  input  logic [$clog2(POST_DEPTH)-1:0] post_write_slot,
  input  logic [$clog2(POST_DEPTH)-1:0] post_read_slot,

  // MESSAGE WRITES
  input  logic                          msg_push_first,
  input  logic [$clog2(MSG_DEPTH)-1:0]  msg_first_slot,
  input  logic                          msg_push_step,
  input  logic [$clog2(MSG_DEPTH)-1:0]  msg_step_slot,
  input  logic [$clog2(MSG_DEPTH)-1:0]  msg_read_slot,

  // DATA OUT
  output logic [7:0]                    post_wdata,
  output logic [4:0]                    msg_wdata
);

  localparam logic [1:0] SOURCE_HELD = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_QUEUE = 2'd2;

  function automatic logic signed [7:0] sat8(input logic signed [8:0] x);
    if (x > 9'sd127)
      return 8'sd127;
    else if (x < -9'sd127)
      return -8'sd127;
    else
      return x[7:0];
  endfunction

  function automatic logic signed [4:0] sat5(input logic signed [5:0] x);
    if (x > 6'sd15)
      return 5'sd15;
    else if (x < -6'sd15)
      return -5'sd15;
    else
      return x[4:0];
  endfunction

  // OLD MESSAGE DELAY
  // Three free-running stages carry the old message from the posterior read to the Q stage.
  logic signed [4:0] rold_read;
  logic signed [4:0] rold_word;
  logic signed [4:0] rold_shift;

  always_ff @(posedge clk) begin
    rold_read <= rold_zero ? 5'sd0 : rold_in;
    rold_word <= rold_read;
    rold_shift <= rold_word;
  end

  // Q STAGE
  logic signed [7:0] q;
  logic signed [7:0] q_reg;

  assign q = sat8(9'(signed'(post_in)) - 9'(rold_shift));

  always_ff @(posedge clk)
    if (q_load)
      q_reg <= q;

  // FORWARD PASS
  logic signed [5:0] f_reg;
  logic signed [5:0] f_next;

  box_plus #(.A_WIDTH(6), .B_WIDTH(8), .Y_WIDTH(6)) u_forward (
    .clk (clk),
    .a   (f_reg),
    .b   (q_reg),
    .y   (f_next)
  );

  always_ff @(posedge clk)
    if (f_init)
      f_reg <= f_init_half ? l1_in[11:6] : l1_in[5:0];
    else if (f_update)
      f_reg <= f_next;

  // EDGE STACK
  // Seven entries per half are enough, since a layer's last Q stays in q_reg.
  logic [13:0] stack [2][7];   // {Q, F}

  always_ff @(posedge clk)
    if (push)
      stack[push_half][push_slot] <= {q_reg, f_reg};

  // BACKWARD AND EXTRINSIC PASS
  logic signed [7:0] step_q;
  logic signed [5:0] step_f;
  logic signed [7:0] b_in;
  logic signed [7:0] b_next;
  logic signed [5:0] e_next;
  logic signed [7:0] b_reg;
  logic signed [5:0] e_reg;
  logic signed [7:0] q_stage;
  logic signed [7:0] q_out;

  assign {step_q, step_f} = stack[step_half][step_slot];
  assign b_in = step_seed ? q_reg : b_reg;

  box_plus #(.A_WIDTH(8), .B_WIDTH(8), .Y_WIDTH(8)) u_backward (
    .clk (clk),
    .a   (step_q),
    .b   (b_in),
    .y   (b_next)
  );

  box_plus #(.A_WIDTH(6), .B_WIDTH(8), .Y_WIDTH(6)) u_extrinsic (
    .clk (clk),
    .a   (step_f),
    .b   (b_in),
    .y   (e_next)
  );

  always_ff @(posedge clk) begin
    q_stage <= step_q;
    q_out <= q_stage;
    b_reg <= b_next;
    e_reg <= e_next;
  end

  // NEW MESSAGES AND POSTERIORS
  logic signed [4:0] r_first;
  logic signed [7:0] p_first;
  logic signed [4:0] r_step;
  logic signed [7:0] p_step;

  assign r_first = sat5(f_reg);
  assign p_first = sat8(9'(q_reg) + 9'(r_first));
  assign r_step = sat5(e_reg);
  assign p_step = sat8(9'(q_out) + 9'(r_step));

  // POSTERIOR WRITE QUEUE
  logic signed [7:0] p_held;
  logic signed [7:0] post_queue [POST_DEPTH];

  always_ff @(posedge clk) begin
    if (first_hold)
      p_held <= p_first;
    if (post_push)
      post_queue[post_write_slot] <= p_step;
  end

  always_comb
    case (post_source)
      SOURCE_HELD:  post_wdata = p_held;
      SOURCE_FIRST: post_wdata = p_first;
      SOURCE_QUEUE: post_wdata = post_queue[post_read_slot];
      default:      post_wdata = p_step;
    endcase

  // MESSAGE WRITE QUEUE
  logic signed [4:0] msg_queue [MSG_DEPTH];

  always_ff @(posedge clk) begin
    if (msg_push_first)
      msg_queue[msg_first_slot] <= r_first;
    if (msg_push_step)
      msg_queue[msg_step_slot] <= r_step;
  end

  assign msg_wdata = msg_queue[msg_read_slot];

endmodule
