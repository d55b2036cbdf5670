// Load path of the original and of mutant 103 side by side, over one tracked store word.
module m103_miter #(
  parameter int LANES = 24
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic                 s_smp_tvalid,
  input logic                 s_side_tvalid,
  input logic                 frame_start,
  input logic                 syndrome_done,
  input logic                 status_taken,
  input logic                 framing_error,
  input logic                 syndrome_valid,
  input logic [2*LANES-1:0]   syndrome_bits,
  input logic                 llr_valid,
  input logic                 llr_core,
  input logic signed [7:0]    llr,
  input logic                 d1_read,
  input logic [7:0]           d1_address,
  input logic                 f_init,
  input logic                 decode_done,
  input logic [7:0]           probe
);

  localparam int OUT_BITS = 11 + 1 + 6 + 8 * LANES + 1;

  logic [OUT_BITS-1:0]   gold_out;
  logic [OUT_BITS-1:0]   gate_out;
  logic                  phase_syndrome;
  logic                  phase_load;
  logic                  phase_decode;
  logic                  fe_enable;
  logic                  decode_start;
  logic [12*LANES-1:0]   gold_l1;
  logic [12*LANES-1:0]   gate_l1;
  logic                  first = 1'b1;

  // Internal signals of both copies, connected by the job script after flattening. Both
  // halves of a copy share the enables and the address. An unpacked array comes flat with
  // entry 0 in the top bits. Flops that are tied in both copies are read from the original.
  wire                   gold_ce;
  wire  [7:0]            gold_address;
  wire                   gold_read_pending;
  wire                   gold_pack_pending;
  wire  [47:0]           gold_signs;
  wire                   gold_request_valid;
  wire  [335:0]          gold_request_data;
  wire                   gold_rvalid;
  wire  [511:0]          gold_rd;
  wire  [335:0]          gold_rf;
  wire                   gate_ce;
  wire  [7:0]            gate_address;
  wire                   gate_read_pending;
  wire                   gate_pack_pending;
  wire  [47:0]           gate_signs;
  wire                   gate_request_valid;
  wire  [335:0]          gate_request_data;
  wire                   gate_rvalid;
  wire  [511:0]          gate_rd;
  wire  [335:0]          gate_rf;
  wire                   load_write;
  wire  [7:0]            pack_address;
  wire  [5:0]            fill;
  wire                   request_write;
  wire  [7:0]            request_address;
  wire  [255:0]          word_0;
  wire  [255:0]          word_1;

  m103_path #(.LANES(LANES), .MUTANT(1'b0), .OUT_BITS(OUT_BITS)) gold (
    .clk, .rst, .scan_en, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done,
    .status_taken, .framing_error, .syndrome_valid, .syndrome_bits, .llr_valid, .llr_core, .llr,
    .d1_read, .d1_address,
    .out            (gold_out),
    .phase_syndrome (phase_syndrome),
    .phase_load     (phase_load),
    .phase_decode   (phase_decode),
    .fe_enable      (fe_enable),
    .decode_start   (decode_start),
    .l1             (gold_l1)
  );

  m103_path #(.LANES(LANES), .MUTANT(1'b1), .OUT_BITS(OUT_BITS)) gate (
    .clk, .rst, .scan_en, .s_smp_tvalid, .s_side_tvalid, .frame_start, .syndrome_done,
    .status_taken, .framing_error, .syndrome_valid, .syndrome_bits, .llr_valid, .llr_core, .llr,
    .d1_read, .d1_address,
    .out            (gate_out),
    .phase_syndrome (),
    .phase_load     (),
    .phase_decode   (),
    .fe_enable      (),
    .decode_start   (),
    .l1             (gate_l1)
  );

  state_equal u_state_equal (.clk);

  // TRACKED WORD
  // Every macro holds only the word at probe, chosen freely and then held. The read register
  // of deg1_mem loads on its gated clock, so the origin of its contents is followed here, and
  // only data read at probe are compared.
  logic [7:0] probe_q;
  logic       gold_rd_tracked = 1'b0;
  logic       gate_rd_tracked = 1'b0;
  logic       gold_fields_tracked = 1'b0;   // power-up contents count as X
  logic       gate_fields_tracked = 1'b0;

  always_ff @(posedge clk) begin
    probe_q <= probe;
    gold_rd_tracked <= gold_ce && gold_address == probe;
    gate_rd_tracked <= gate_ce && gate_address == probe;
    if (gold_read_pending || rst || scan_en)
      gold_fields_tracked <= gold_rd_tracked;
    if (gate_read_pending || rst || scan_en)
      gate_fields_tracked <= gate_rd_tracked;
  end

  // FRONT-END CONTRACT
  // Syndrome words come only in the syndrome phase. LLRs reach fe_pack only in the load phase,
  // from its ninth cycle on, never in two cycles in a row and never with decode_start.
  logic [3:0] load_age;
  logic       push_q;

  always_ff @(posedge clk) begin
    if (rst || !phase_load)
      load_age <= 4'd0;
    else if (load_age != 4'd8)
      load_age <= load_age + 4'd1;
    push_q <= !rst && fe_enable && llr_valid;
  end

  // DECODER CONTRACT
  // dec_ctrl leaves idle only with start, reads the store only outside idle, and sets f_init
  // only two cycles or more after a read of the same run. It returns to idle at any time, and
  // the status beat is taken only while it is idle with no start.
  logic start;
  logic idle;
  logic read_1;
  logic read_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      idle <= 1'b1;
    end else begin
      start <= decode_start;
      if (idle && start)
        idle <= 1'b0;
      else if (!idle && decode_done)
        idle <= 1'b1;
    end
    if (rst || idle) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read_1 || d1_read;
      read_2 <= read_2 || read_1;
    end
  end

  // LOAD READ TRACKING
  // Reads at probe in the load phase, and what they leave in the read register and in signs,
  // cleared outside the load phase. since counts cycles from the last address change of the
  // load phase, and wrote marks a load write in this phase.
  logic       gold_read_tracked = 1'b0;
  logic       gate_read_tracked = 1'b0;
  logic       gold_rf_tracked = 1'b0;
  logic       gate_rf_tracked = 1'b0;
  logic       gold_signs_tracked = 1'b0;
  logic       gate_signs_tracked = 1'b0;
  logic [3:0] since = 4'd0;
  logic       wrote = 1'b0;

  always_ff @(posedge clk) begin
    gold_read_tracked <= phase_load && gold_ce && !(gold_request_valid && request_write)
                         && gold_address == probe;
    gate_read_tracked <= phase_load && gate_ce && !(gate_request_valid && request_write)
                         && gate_address == probe;
    if (!phase_load) begin
      gold_rf_tracked <= 1'b0;
      gate_rf_tracked <= 1'b0;
      gold_signs_tracked <= 1'b0;
      gate_signs_tracked <= 1'b0;
    end else begin
      if (gold_read_pending || rst || scan_en)
        gold_rf_tracked <= gold_read_tracked;
      if (gate_read_pending || rst || scan_en)
        gate_rf_tracked <= gate_read_tracked;
      if (gold_rvalid)
        gold_signs_tracked <= gold_rf_tracked;
      if (gate_rvalid)
        gate_signs_tracked <= gate_rf_tracked;
    end
    if (rst || !phase_load || load_write)
      since <= 4'd0;
    else if (since != 4'd8)
      since <= since + 4'd1;
    wrote <= !rst && phase_load && (wrote || load_write);
  end

  // Syndrome bits of each half, as stored, as read, in the read register and in a write.
  logic [47:0] word_syndrome;
  logic [47:0] gold_rd_syndrome;
  logic [47:0] gate_rd_syndrome;
  logic [47:0] gold_rf_syndrome;
  logic [47:0] gate_rf_syndrome;

  assign word_syndrome = {word_1[215:192], word_0[215:192]};
  assign gold_rd_syndrome = {gold_rd[215:192], gold_rd[471:448]};
  assign gate_rd_syndrome = {gate_rd[215:192], gate_rd[471:448]};
  assign gold_rf_syndrome = {gold_rf[167:144], gold_rf[335:312]};
  assign gate_rf_syndrome = {gate_rf[167:144], gate_rf[335:312]};

  // INDUCTION INVARIANTS
  always_comb begin
    if (!first) begin
      // frame and decoder state
      if (phase_load) assert (idle && !start);
      if (!idle || start) assert (phase_decode);
      if (decode_start) assert (phase_load && !load_write);
      if (load_write) assert (phase_load && push_q && since == 4'd8);
      if (phase_load || phase_decode) assert (gate_pack_pending);

      // port requests
      if (gold_request_valid) assert (gate_request_valid);
      if (gate_request_valid && !gold_request_valid) assert (!request_write && idle);
      if (!idle) assert (!gate_request_valid);

      // decoder reads
      if (!idle && read_1)
        assert (gold_read_pending == gate_read_pending && gold_rd_tracked == gate_rd_tracked
                && (!gold_rd_tracked || gold_rd == gate_rd));
      if (!idle && read_2)
        assert (gold_fields_tracked == gate_fields_tracked
                && (!gold_fields_tracked || gold_rf == gate_rf));

      // load reads and writes
      if (phase_load && !wrote) assert (since == load_age);
      if (phase_load && wrote && since != 4'd8) assert (fill <= 6'(since));
      if (phase_load && since >= 4'd5 && pack_address == probe)
        assert (gold_signs_tracked && gate_signs_tracked);
      if (gold_read_tracked) assert (gold_rd_syndrome == word_syndrome);
      if (gate_read_tracked) assert (gate_rd_syndrome == word_syndrome);
      if (gold_rf_tracked) assert (gold_rf_syndrome == word_syndrome);
      if (gate_rf_tracked) assert (gate_rf_syndrome == word_syndrome);
      if (gold_signs_tracked) assert (gold_signs == word_syndrome);
      if (gate_signs_tracked) assert (gate_signs == word_syndrome);
      if (load_write && pack_address == probe) assert (gold_signs == gate_signs);
      if (gold_request_valid && request_write && request_address == probe)
        assert (gold_request_data == gate_request_data);
    end
  end

  // CONTRACTS AND COMPARISON
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (rst);
    if (!first) assume (probe == probe_q);
    if (!first && syndrome_valid) assume (phase_syndrome);
    if (llr_valid && fe_enable && !rst)
      assume (phase_load && load_age == 4'd8 && !push_q && !decode_start);
    if (!first && d1_read) assume (!idle);
    if (!first && f_init) assume (!idle && read_2);
    if (!first && status_taken) assume (idle && !start);

    assert (gold_out == gate_out);
    if (f_init && gold_fields_tracked) assert (gate_fields_tracked && gold_l1 == gate_l1);
  end

endmodule

// Sequencer, packer and degree-one store of one copy, wired as in ldpc_dec and dec_core.
module m103_path #(
  parameter int LANES = 24,
  parameter bit MUTANT = 1'b0,
  parameter int OUT_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                s_smp_tvalid,
  input  logic                s_side_tvalid,
  input  logic                frame_start,
  input  logic                syndrome_done,
  input  logic                status_taken,
  input  logic                framing_error,
  input  logic                syndrome_valid,
  input  logic [2*LANES-1:0]  syndrome_bits,
  input  logic                llr_valid,
  input  logic                llr_core,
  input  logic signed [7:0]   llr,
  input  logic                d1_read,
  input  logic [7:0]          d1_address,
  output logic [OUT_BITS-1:0] out,
  output logic                phase_syndrome,
  output logic                phase_load,
  output logic                phase_decode,
  output logic                fe_enable,
  output logic                decode_start,
  output logic [12*LANES-1:0] l1
);

  logic               phase_idle;
  logic               load_start;
  logic               vector_open;
  logic               vector_ready;
  logic               vector_take;
  logic               vector_last;
  logic               vector_core;
  logic               oct_start;
  logic               framing;
  logic               fe_clk;
  logic               post_load_valid;
  logic [5:0]         post_load_column;
  logic [8*LANES-1:0] post_load_data;
  logic               deg1_valid;
  logic               deg1_write;
  logic [7:0]         deg1_address;
  logic [511:0]       deg1_wdata;
  logic               deg1_rvalid;
  logic [511:0]       deg1_rdata;

  // SEQUENCER
  if (MUTANT) begin : g_seq
    frame_seq_mutant #(.LANES(LANES)) u_frame_seq (.*);
  end else begin : g_seq
    frame_seq #(.LANES(LANES)) u_frame_seq (.*);
  end

  // FRONT-END CLOCK AS IN LDPC_DEC
  assign fe_enable = phase_syndrome | phase_load | rst | scan_en;

  clock_gate u_fe_gate (
    .clk         (clk),
    .enable      (phase_syndrome | phase_load | rst),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  // PACKER
  fe_pack #(.LANES(LANES)) u_fe_pack (
    .clk              (fe_clk),
    .rst              (rst),
    .phase_load       (phase_load),
    .load_start       (load_start),
    .syndrome_valid   (syndrome_valid),
    .syndrome_bits    (syndrome_bits),
    .llr_valid        (llr_valid),
    .llr_core         (llr_core),
    .llr              (llr),
    .post_load_valid  (post_load_valid),
    .post_load_column (post_load_column),
    .post_load_data   (post_load_data),
    .deg1_valid       (deg1_valid),
    .deg1_write       (deg1_write),
    .deg1_address     (deg1_address),
    .deg1_wdata       (deg1_wdata),
    .deg1_rvalid      (deg1_rvalid),
    .deg1_rdata       (deg1_rdata),
    .decode_start     (decode_start)
  );

  // DEGREE-ONE STORE AS IN DEC_CORE
  deg1_mem #(.LANES(LANES)) u_deg1_mem (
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

  // OUTPUTS
  // Every sequencer output but load_start, and every packer output that leaves the block.
  if ($bits({phase_idle, phase_syndrome, phase_load, phase_decode, vector_open, vector_ready,
             vector_take, vector_last, vector_core, oct_start, framing, post_load_valid,
             post_load_column, post_load_data, decode_start}) != OUT_BITS) begin : g_width
    $error("m103_path: OUT_BITS does not match the compared outputs");
  end

  assign out = {phase_idle, phase_syndrome, phase_load, phase_decode, vector_open, vector_ready,
                vector_take, vector_last, vector_core, oct_start, framing, post_load_valid,
                post_load_column, post_load_data, decode_start};

endmodule
