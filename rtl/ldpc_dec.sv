// LDPC decoder block: front end, decoder core, output packer and register port.
module ldpc_dec #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [95:0]  s_smp_tdata,
  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,
  input  logic         s_smp_tlast,
  input  logic [127:0] s_side_tdata,
  input  logic         s_side_tvalid,
  output logic         s_side_tready,
  input  logic         s_side_tlast,
  output logic [63:0]  m_dec_tdata,
  output logic         m_dec_tvalid,
  input  logic         m_dec_tready,
  output logic         m_dec_tlast,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // RESETS
  logic rst;                 // core reset in clk
  logic stage_n;
  logic rst_port;            // port reset in clk
  logic rst_reg;             // port reset in clk_reg
  logic rst_reg_core;        // core reset in clk_reg
  logic stage_reg_n;
  logic stage_core_n;

  // CLOCKS
  logic fe_clk;
  logic out_clk;

  // FRAME
  logic        phase_idle;
  logic        phase_syndrome;
  logic        phase_load;
  logic        phase_decode;
  logic        frame_start;
  logic        load_start;
  logic        syndrome_done;
  logic        decode_start;
  logic        status_taken;
  logic        framing;
  logic        smp_framing_error;
  logic        side_framing_error;
  logic        enable;
  logic [8:0]  frame_iterations;
  logic [15:0] frame_gain;
  logic [11:0] frame_circulants;
  logic        frame_dropped;
  logic [15:0] frame_number;

  // FRONT END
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

  // DECODER PORTS
  logic               post_load_valid;
  logic [5:0]         post_load_column;
  logic [8*LANES-1:0] post_load_data;
  logic               deg1_valid;
  logic               deg1_write;
  logic [7:0]         deg1_address;
  logic [511:0]       deg1_wdata;
  logic               deg1_rvalid;
  logic [511:0]       deg1_rdata;
  logic               table_valid;
  logic               table_write;
  logic [10:0]        table_index;
  logic [11:0]        table_wfields;
  logic               table_done;
  logic [11:0]        table_rfields;
  logic               column_valid;
  logic [LANES-1:0]   column_bits;
  logic               column_ready;
  logic [3:0]         error_code;
  logic [8:0]         error_layer;
  logic [8:0]         iterations_done;

  // REGISTER ACCESS
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  reset_sync u_reset_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .stage_n   (stage_n),
    .rst       (rst)
  );

  reset_sync u_reset_core_reg (
    .clk       (clk_reg),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .stage_n   (stage_core_n),
    .rst       (rst_reg_core)
  );

  reset_sync u_reset_port_reg (
    .clk       (clk_reg),
    .arst_n    (rst_reg_n),
    .test_mode (test_mode),
    .stage_n   (stage_reg_n),
    .rst       (rst_reg)
  );

  reset_sync u_reset_port (
    .clk       (clk),
    .arst_n    (rst_reg_n),
    .test_mode (test_mode),
    .stage_n   (),
    .rst       (rst_port)
  );

  // CLOCK GATES
  clock_gate u_fe_gate (
    .clk         (clk),
    .enable      (phase_syndrome | phase_load | rst),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (phase_decode | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // FRAME SEQUENCE
  frame_seq #(
    .LANES (LANES)
  ) u_frame_seq (
    .clk            (clk),
    .rst            (rst),
    .s_smp_tvalid   (s_smp_tvalid),
    .s_side_tvalid  (s_side_tvalid),
    .frame_start    (frame_start),
    .syndrome_done  (syndrome_done),
    .decode_start   (decode_start),
    .status_taken   (status_taken),
    .framing_error  (smp_framing_error | side_framing_error),
    .phase_idle     (phase_idle),
    .phase_syndrome (phase_syndrome),
    .phase_load     (phase_load),
    .phase_decode   (phase_decode),
    .load_start     (load_start),
    .vector_ready   (vector_ready),
    .vector_open    (vector_open),
    .vector_take    (vector_take),
    .vector_last    (vector_last),
    .vector_core    (vector_core),
    .oct_start      (oct_start),
    .framing        (framing)
  );

  // STREAM INPUTS
  smp_in u_smp_in (
    .clk           (fe_clk),
    .stage_n       (stage_n),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tlast   (s_smp_tlast),
    .s_smp_tready  (s_smp_tready),
    .vector_open   (vector_open),
    .vector_take   (vector_take),
    .vector_last   (vector_last),
    .samples       (samples),
    .framing_error (smp_framing_error)
  );

  side_in #(
    .LANES (LANES)
  ) u_side_in (
    .clk            (clk),
    .rst            (rst),
    .stage_n        (stage_n),
    .enable         (enable),
    .phase_idle     (phase_idle),
    .phase_syndrome (phase_syndrome),
    .s_side_tdata   (s_side_tdata),
    .s_side_tvalid  (s_side_tvalid),
    .s_side_tready  (s_side_tready),
    .s_side_tlast   (s_side_tlast),
    .vector_ready   (vector_ready),
    .vector_open    (vector_open),
    .vector_take    (vector_take),
    .vector_last    (vector_last),
    .frame_start    (frame_start),
    .syndrome_valid (syndrome_valid),
    .syndrome_bits  (syndrome_bits),
    .syndrome_done  (syndrome_done),
    .coefficients   (coefficients),
    .framing_error  (side_framing_error)
  );

  // LLR PIPELINE
  fe_norm u_fe_norm (
    .clk          (fe_clk),
    .rst          (rst),
    .start        (vector_take),
    .coefficients (coefficients),
    .gain         (frame_gain),
    .factor       (factor)
  );

  fe_oct u_fe_oct (
    .clk           (fe_clk),
    .rst           (rst),
    .start         (oct_start),
    .start_core    (vector_core),
    .samples       (samples),
    .coefficients  (coefficients),
    .product_valid (product_valid),
    .product_core  (product_core),
    .product       (product)
  );

  fe_scale u_fe_scale (
    .clk           (fe_clk),
    .rst           (rst),
    .product_valid (product_valid),
    .product_core  (product_core),
    .product       (product),
    .factor        (factor),
    .llr_valid     (llr_valid),
    .llr_core      (llr_core),
    .llr           (llr)
  );

  fe_pack #(
    .LANES (LANES)
  ) u_fe_pack (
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

  // DECODER CORE
  dec_core #(
    .LANES (LANES)
  ) u_dec (
    .clk              (clk),
    .rst              (rst),
    .rst_stage_n      (stage_n),
    .scan_en          (scan_en),
    .decode_start     (decode_start),
    .iterations       (frame_iterations),
    .circulants       (frame_circulants),
    .decoding         (),
    .post_load_valid  (post_load_valid),
    .post_load_column (post_load_column),
    .post_load_data   (post_load_data),
    .deg1_valid       (deg1_valid),
    .deg1_write       (deg1_write),
    .deg1_address     (deg1_address),
    .deg1_wdata       (deg1_wdata),
    .deg1_rvalid      (deg1_rvalid),
    .deg1_rdata       (deg1_rdata),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wfields    (table_wfields),
    .table_done       (table_done),
    .table_rfields    (table_rfields),
    .column_valid     (column_valid),
    .column_bits      (column_bits),
    .column_ready     (column_ready),
    .error_code       (error_code),
    .error_layer      (error_layer),
    .iterations_done  (iterations_done)
  );

  // OUTPUT PACKER
  dec_out #(
    .LANES (LANES)
  ) u_dec_out (
    .clk             (out_clk),
    .rst             (rst),
    .stage_n         (stage_n),
    .column_valid    (column_valid),
    .column_bits     (column_bits),
    .column_ready    (column_ready),
    .error_code      (error_code),
    .error_layer     (error_layer),
    .iterations_done (iterations_done),
    .framing         (framing),
    .table_dropped   (frame_dropped),
    .frame_number    (frame_number),
    .m_dec_tdata     (m_dec_tdata),
    .m_dec_tvalid    (m_dec_tvalid),
    .m_dec_tready    (m_dec_tready),
    .m_dec_tlast     (m_dec_tlast),
    .status_taken    (status_taken)
  );

  // REGISTERS
  reg_port u_reg_port (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .clk_reg        (clk_reg),
    .rst_reg        (rst_reg),
    .rst_reg_core   (rst_reg_core),
    .stage_reg_n    (stage_reg_n),
    .stage_core_n   (stage_core_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk              (clk),
    .rst              (rst),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .frame_start      (frame_start),
    .busy             (~phase_idle),
    .status_taken     (status_taken),
    .status_error     (error_code),
    .enable           (enable),
    .frame_iterations (frame_iterations),
    .frame_gain       (frame_gain),
    .frame_circulants (frame_circulants),
    .frame_dropped    (frame_dropped),
    .frame_number     (frame_number),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wfields    (table_wfields),
    .table_done       (table_done),
    .table_rfields    (table_rfields)
  );

endmodule
