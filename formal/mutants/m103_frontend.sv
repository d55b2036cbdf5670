// Stream inputs and LLR pipeline: the front-end contract that the m103 proof assumes.
module m103_frontend #(
  parameter int LANES = 24
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 stage_n,
  input logic                 scan_en,
  input logic                 enable,
  input logic                 status_taken,
  input logic [95:0]          s_smp_tdata,
  input logic                 s_smp_tvalid,
  input logic                 s_smp_tlast,
  input logic [127:0]         s_side_tdata,
  input logic                 s_side_tvalid,
  input logic                 s_side_tlast,
  input logic [15:0]          frame_gain,
  input logic                 deg1_rvalid,
  input logic [511:0]         deg1_rdata
);

  localparam int VECTORS      = 64 * LANES;
  localparam int CORE_VECTORS = 8 * LANES;
  localparam int CORE_LLRS    = 8 * CORE_VECTORS;
  localparam int WORDS        = 224;
  localparam int BEATS        = 7 * LANES / 2;

  logic               fe_clk;
  logic               phase_idle;
  logic               phase_syndrome;
  logic               phase_load;
  logic               phase_decode;
  logic               frame_start;
  logic               load_start;
  logic               syndrome_done;
  logic               decode_start;
  logic               smp_framing_error;
  logic               side_framing_error;
  logic               vector_ready;
  logic               vector_open;
  logic               vector_take;
  logic               vector_last;
  logic               vector_core;
  logic               oct_start;
  logic [95:0]        samples;
  logic [95:0]        coefficients;
  logic               syndrome_valid;
  logic [2*LANES-1:0] syndrome_bits;
  logic [15:0]        factor;
  logic               product_valid;
  logic               product_core;
  logic signed [26:0] product;
  logic               llr_valid;
  logic               llr_core;
  logic signed [7:0]  llr;
  logic               post_load_valid;
  logic [5:0]         post_load_column;
  logic               first = 1'b1;

  // Internal state, connected by the job script after flattening.
  wire  [10:0]        vectors;
  wire                slot_run;
  wire  [3:0]         slot;
  wire                vector_ready_q;
  wire                running;
  wire  [3:0]         step;
  wire  [4:1]         token_valid;
  wire  [4:1]         token_half;
  wire  [4:1]         token_core;
  wire                core_work;
  wire  [3:1]         stage_valid;
  wire  [3:1]         stage_core;
  wire  [5:0]         fill;
  wire                load_write;
  wire  [7:0]         address;
  wire  [3:0]         level;
  wire  [6:0]         beats;
  wire                pending;
  wire                syndrome_ready_q;

  // FRONT-END CLOCK AS IN LDPC_DEC
  clock_gate u_fe_gate (
    .clk         (clk),
    .enable      (phase_syndrome | phase_load | rst),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  // FRAME SEQUENCE
  frame_seq #(.LANES(LANES)) u_frame_seq (
    .clk, .rst, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done, .decode_start,
    .status_taken,
    .framing_error  (smp_framing_error | side_framing_error),
    .phase_idle, .phase_syndrome, .phase_load, .phase_decode, .load_start, .vector_ready,
    .vector_open, .vector_take, .vector_last, .vector_core, .oct_start,
    .framing        ()
  );

  // STREAM INPUTS
  smp_in u_smp_in (
    .clk           (fe_clk),
    .stage_n, .s_smp_tdata, .s_smp_tlast, .vector_open, .vector_take, .vector_last, .samples,
    .s_smp_tready  (),
    .framing_error (smp_framing_error)
  );

  side_in #(.LANES(LANES)) u_side_in (
    .clk, .rst, .stage_n, .enable, .phase_idle, .phase_syndrome, .s_side_tdata, .s_side_tvalid,
    .s_side_tlast, .vector_ready, .vector_open, .vector_take, .vector_last, .frame_start,
    .syndrome_valid, .syndrome_bits, .syndrome_done, .coefficients,
    .s_side_tready (),
    .framing_error (side_framing_error)
  );

  // LLR PIPELINE
  fe_norm u_fe_norm (
    .clk     (fe_clk),
    .rst,
    .start   (vector_take),
    .coefficients,
    .gain    (frame_gain),
    .factor
  );

  fe_oct u_fe_oct (
    .clk        (fe_clk),
    .rst,
    .start      (oct_start),
    .start_core (vector_core),
    .samples, .coefficients, .product_valid, .product_core, .product
  );

  fe_scale u_fe_scale (
    .clk (fe_clk),
    .rst, .product_valid, .product_core, .product, .factor, .llr_valid, .llr_core, .llr
  );

  fe_pack #(.LANES(LANES)) u_fe_pack (
    .clk (fe_clk),
    .rst, .phase_load, .load_start, .syndrome_valid, .syndrome_bits, .llr_valid, .llr_core, .llr,
    .post_load_valid, .post_load_column, .deg1_rvalid, .deg1_rdata, .decode_start,
    .post_load_data (), .deg1_valid (), .deg1_write (), .deg1_address (), .deg1_wdata ()
  );

  // CONTRACT SIGNALS AS IN M103_MITER
  // fe_enable is copied from m103_path, and load_age and push_q from the front-end contract
  // block of m103_miter, so that the assertions below read exactly as its assumptions.
  logic       fe_enable;
  logic [3:0] load_age;
  logic       push_q;

  assign fe_enable = phase_syndrome | phase_load | rst | scan_en;

  always_ff @(posedge clk) begin
    if (rst || !phase_load)
      load_age <= 4'd0;
    else if (load_age != 4'd8)
      load_age <= load_age + 4'd1;
    push_q <= !rst && fe_enable && llr_valid;
  end

  // LLR ACCOUNT
  // Position i of the chain reaches the packer i cycles later, and only second-half tokens
  // become LLRs. ahead[i] counts the LLRs in front of position i, in_flight the LLRs of the
  // vectors taken so far that the packer has still to take, and consumed those it has taken.
  logic [8:0]  chain_valid;
  logic [8:0]  chain_core;
  logic [15:0] ahead [10];
  logic [15:0] in_flight;
  logic [15:0] consumed;
  logic [15:0] degree_one;
  logic [6:0]  core_words;
  logic [8:0]  load_words;

  assign chain_valid = {token_valid[1] & token_half[1], token_valid[2] & token_half[2],
                        token_valid[3] & token_half[3], token_valid[4] & token_half[4],
                        product_valid, stage_valid[1], stage_valid[2], stage_valid[3], llr_valid};
  assign chain_core  = {token_core[1], token_core[2], token_core[3], token_core[4], product_core,
                        stage_core[1], stage_core[2], stage_core[3], llr_core};

  always_comb begin
    ahead[0] = '0;
    for (int i = 0; i < 9; i++)
      ahead[i+1] = ahead[i] + 16'(chain_valid[i]);
  end

  assign in_flight  = ahead[9] + (running ? 16'd8 - 16'(step[3:1]) : '0) + (slot_run ? 16'd8 : '0);
  assign consumed   = 16'(vectors) * 16'd8 - in_flight;
  assign degree_one = consumed - 16'(CORE_LLRS);
  assign core_words = 7'(post_load_column) + 7'(post_load_valid);
  assign load_words = decode_start ? 9'(WORDS) : 9'(address) + 9'(load_write);

  // SYNDROME ACCOUNT
  // Units of 16 bits: 8 a beat and 3 a word. After the last word the address has wrapped to 0.
  logic [8:0] syndrome_words;

  assign syndrome_words = (beats == 7'(BEATS) && !pending && level == '0 && address == '0)
                        ? 9'(WORDS) : 9'(address);

  // CONTRACT AND INDUCTION INVARIANTS
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);

    // The state is unknown in the first cycle, so the syndrome rule is checked from the second
    // cycle on. The LLR rule leaves out reset cycles by itself.
    if (!first && syndrome_valid) assert (phase_syndrome);
    if (llr_valid && fe_enable && !rst)
      assert (phase_load && load_age == 4'd8 && !push_q && !decode_start);

    if (!first) begin
      // phases
      if (!phase_syndrome) assert (level == '0 && !pending);
      if (syndrome_ready_q) assert (phase_idle || phase_syndrome);
      if (decode_start) assert (phase_load);
      if (phase_idle) assert ((vectors == '0 || vectors == 11'(VECTORS)) && address == '0);
      if (phase_syndrome) assert (vectors == '0);
      if (phase_decode) assert (vectors == 11'(VECTORS) && address == '0);
      if (!phase_load)
        assert (!slot_run && !vector_ready_q && !running && token_valid == '0 && !product_valid
                && stage_valid == '0 && !llr_valid && fill == '0 && !load_write
                && !post_load_valid && post_load_column == '0);
      assert (load_age <= 4'd8);
      if (push_q) assert (phase_load && load_age == 4'd8 && !llr_valid);

      // syndrome gearbox
      assert (level <= 4'd10);
      if (pending) assert (level <= 4'd5 && !syndrome_ready_q);
      if (syndrome_ready_q) assert (level <= 4'd8);
      if (phase_syndrome)
        assert (beats != '0 && beats <= 7'(BEATS)
                && 12'(beats - 7'(pending)) * 12'd8 == 12'(syndrome_words) * 12'd3 + 12'(level));

      // vector slots and octonion steps
      assert (vectors <= 11'(VECTORS));
      assert (oct_start == (slot_run && slot == 4'd15));
      if (vector_ready_q)
        assert (phase_load && vectors != 11'(VECTORS) && (!slot_run || slot == 4'd15));
      if (running && slot_run) assert (slot <= step);
      if (running && !token_valid[1]) assert (step == '0);
      if (running && token_valid[1]) assert (token_half[1] != step[0]);
      if (!running && token_valid[1]) assert (token_half[1]);
      for (int k = 1; k < 4; k++) begin
        if (token_valid[k] && token_valid[k+1]) assert (token_half[k] != token_half[k+1]);
        if (token_valid[k] && !token_valid[k+1]) assert (!token_half[k]);
        if (!token_valid[k] && token_valid[k+1]) assert (token_half[k+1]);
      end
      for (int i = 0; i < 8; i++)
        if (chain_valid[i]) assert (!chain_valid[i+1]);

      // load phase
      if (phase_load) begin
        assert (in_flight <= 16'(vectors) * 16'd8);
        for (int i = 0; i < 9; i++)
          if (chain_valid[i]) assert (chain_core[i] == (consumed + ahead[i] < 16'(CORE_LLRS)));
        if (running) assert (core_work == (16'(vectors) - 16'(slot_run) <= 16'(CORE_VECTORS)));
        if (slot_run) assert (vector_core == (vectors <= 11'(CORE_VECTORS)));
        if (consumed < 16'(CORE_LLRS))
          assert (consumed == 16'(core_words) * 16'd24 + 16'(fill) && fill < 6'd24
                  && core_words < 7'd64 && address == '0 && !load_write && !decode_start);
        else
          assert (degree_one == 16'(load_words) * 16'd48 + 16'(fill) && fill < 6'd48
                  && ((post_load_column == '0 && !post_load_valid)
                      || (post_load_column == 6'd63 && post_load_valid
                          && consumed == 16'(CORE_LLRS)))
                  && (!decode_start || (address == '0 && !load_write)));
        if (load_age < 4'd8)
          assert (!running && token_valid == '0 && !product_valid && stage_valid == '0
                  && !llr_valid && vectors == 11'(slot_run) && (!slot_run || slot < load_age));
        if (load_age == '0) assert (!vector_ready_q);
      end
    end
  end

endmodule
