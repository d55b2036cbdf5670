`timescale 1ns/1ps

// Four-state reset check: from an unknown power-up state, no control output is X after reset.
module top_xcheck_tb;

  parameter int LANES = 32;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        s_smp_tready;
  logic        s_side_tready;
  logic [63:0] m_dec_tdata;
  logic        m_dec_tvalid;
  logic        m_dec_tlast;
  logic [15:0] scan_out;
  logic        checking = 1'b0;
  int          errors = 0;

  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.5 clk_reg = ~clk_reg;
  end

  ldpc_dec #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_smp_tdata   (96'd0),
    .s_smp_tvalid  (1'b1),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tlast   (1'b0),
    .s_side_tdata  (128'd0),
    .s_side_tvalid (1'b1),
    .s_side_tready (s_side_tready),
    .s_side_tlast  (1'b0),
    .m_dec_tdata   (m_dec_tdata),
    .m_dec_tvalid  (m_dec_tvalid),
    .m_dec_tready  (1'b1),
    .m_dec_tlast   (m_dec_tlast),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (16'h0000),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // CONTROL OUTPUTS
  always @(posedge clk or posedge clk_reg) begin
    if (checking && ((^{s_smp_tready, s_side_tready, m_dec_tvalid, reg_ack, scan_out}) === 1'bx)) begin
      $display("ERROR unknown control output at %0t: %b %b %b %b", $time, s_smp_tready, s_side_tready,
               m_dec_tvalid, reg_ack);
      errors++;
    end
  end

  // Both resets at their minimum length, 16 clk and 8 clk_reg cycles, then an ID read.
  initial begin
    #3.1;
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    #0.1;
    checking = 1'b1;
    repeat (8) @(posedge clk_reg);
    #0.2;
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk);
    if ((^{dut.u_frame_seq.phase, dut.u_frame_seq.slot_run, dut.u_frame_seq.framing, dut.u_side_in.level,
           dut.u_side_in.beats, dut.u_side_in.room, dut.u_fe_norm.square_step, dut.u_fe_norm.divide_step,
           dut.u_fe_oct.running, dut.u_fe_oct.token_valid, dut.u_fe_oct.product_valid,
           dut.u_fe_scale.stage_valid, dut.u_fe_scale.llr_valid, dut.u_fe_pack.fill, dut.u_fe_pack.address,
           dut.u_fe_pack.read_pending, dut.u_fe_pack.load_write, dut.u_fe_pack.decode_start,
           dut.u_fe_pack.post_load_valid, dut.u_dec_out.level, dut.u_dec_out.beats, dut.u_dec_out.held,
           dut.u_dec_out.status_sent, dut.u_reg_port.pending, dut.u_reg_port.acked, dut.u_reg_port.req_q,
           dut.u_reg_port.ack_q, dut.u_reg_file.access_done, dut.u_reg_file.table_valid,
           dut.u_reg_file.table_wait, dut.u_reg_file.enable}) === 1'bx) begin
      $display("ERROR unknown control state after reset");
      errors++;
    end
    if (m_dec_tvalid !== 1'b0 || s_smp_tready !== 1'b0 || s_side_tready !== 1'b0) begin
      $display("ERROR stream outputs after reset: %b %b %b", m_dec_tvalid, s_smp_tready, s_side_tready);
      errors++;
    end
    @(posedge clk_reg);
    #0.1;
    reg_req = 1'b1;
    repeat (16) @(posedge clk_reg);
    if (reg_ack !== 1'b1 || reg_rdata !== {16'h4c44, 8'h01, 8'(LANES)}) begin
      $display("ERROR ID read after reset: ack %b data %h", reg_ack, reg_rdata);
      errors++;
    end
    reg_req = 1'b0;
    repeat (16) @(posedge clk_reg);
    if (reg_ack !== 1'b0) begin
      $display("ERROR acknowledge did not fall");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_xcheck LANES=%0d", LANES);
    end else begin
      $display("FAIL top_xcheck LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
