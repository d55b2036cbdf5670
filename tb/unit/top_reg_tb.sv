`timescale 1ns/1ps

// Register port: map, reset values, acknowledge latency, and each reset cutting an access.
module top_reg_tb;

  parameter int  LANES      = 32;
  parameter real REG_HALF   = 2.5;     // clk_reg half period in ns
  parameter int  MAX_OFFSET = 80;      // reset offsets swept, in clk cycles

  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CONTROL    = 16'h0001;
  localparam logic [15:0] ITERATIONS = 16'h0002;
  localparam logic [15:0] GAIN       = 16'h0003;
  localparam logic [15:0] CIRCULANTS = 16'h0004;
  localparam logic [15:0] STATUS     = 16'h0005;
  localparam logic [15:0] TABLE      = 16'h8000;
  localparam logic [31:0] GAIN_RESET = 32'h0e3e;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        s_smp_tready;
  logic        s_side_tready;
  logic [63:0] m_dec_tdata;
  logic        m_dec_tvalid;
  logic        m_dec_tlast;
  logic [15:0] scan_out;

  int errors = 0;
  int accesses = 0;
  int worst_ack = 0;
  int worst_after_reset = 0;            // from the release of the last reset, for cut accesses
  int reg_edges = 0;
  int release_edge = 0;
  int runs = 0;
  int resets = 0;
  bit acknowledged;

  always #0.5 clk = ~clk;
  always @(negedge clk_reg) reg_edges++;
  initial begin
    #0.37;
    forever #(REG_HALF) clk_reg = ~clk_reg;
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
    .s_side_tvalid (1'b0),
    .s_side_tready (s_side_tready),
    .s_side_tlast  (1'b0),
    .m_dec_tdata   (m_dec_tdata),
    .m_dec_tvalid  (m_dec_tvalid),
    .m_dec_tready  (1'b1),
    .m_dec_tlast   (m_dec_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // NO ACKNOWLEDGE OR READY DURING A RESET
  always @(clk or clk_reg or rst_n or rst_reg_n) begin
    #0.01;
    if ((!rst_n || !rst_reg_n) && reg_ack) begin
      $display("ERROR reg_ack high during a reset at %0t", $time);
      errors++;
    end
    if (!rst_n && (s_smp_tready || s_side_tready || m_dec_tvalid)) begin
      $display("ERROR stream handshake active during the core reset at %0t", $time);
      errors++;
    end
  end

  // MASTER
  // The request stays up until it is acknowledged, across any reset, as a four-phase master must.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    int resets_before;
    @(posedge clk_reg);
    #0.1;
    acknowledged  = 1'b0;
    resets_before = resets;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 400) begin
        $display("ERROR port hung on address %h", address);
        errors++;
        break;
      end
    end while (!reg_ack);
    read_data    = reg_rdata;
    acknowledged = 1'b1;
    if (cycles > worst_ack && resets == resets_before) begin
      worst_ack = cycles;
    end
    if (resets != resets_before && reg_edges - release_edge > worst_after_reset) begin
      worst_after_reset = reg_edges - release_edge;
    end
    accesses++;
    @(posedge clk_reg);
    #0.1;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== want) begin
      $display("ERROR read %h: got %h, want %h", address, data, want);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic reset_pulse(input bit core, input bit port);
    resets++;
    if (core) rst_n = 1'b0;
    if (port) rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_reg);
    repeat (16) @(posedge clk);
    #0.2;
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    release_edge = reg_edges;
    resets++;
  endtask

  // RESET IN MID-ACCESS
  // A write is started and a reset of minimum length is asserted a given number of clk cycles
  // after the request rises. The master must complete, and the register must hold the outcome of
  // exactly one write, or its reset value when the core reset came after the acknowledge.
  task automatic cut_access(input bit core, input bit port, input int offset, input bit use_table);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] want;
    bit          acked_first;
    address = use_table ? TABLE + 16'(5 + offset % 7) : GAIN;
    value   = use_table ? 32'((runs * 37) & 12'hfff) : 32'(16'h1000 + runs);
    fork
      begin
        logic [31:0] ignored;
        access(1'b1, address, value, ignored);
      end
      begin
        wait (reg_req);
        repeat (offset) @(posedge clk);
        #0.3;
        acked_first = acknowledged;
        reset_pulse(core, port);
      end
    join
    want = value;
    if (core && acked_first && !use_table) begin
      want = GAIN_RESET;
    end
    expect_read(address, want);
    if (use_table) begin
      expect_read(TABLE + 16'd4, 32'h0123);
      expect_read(TABLE + 16'd12, 32'h0456);
    end
    runs++;
  endtask

  initial begin
    logic [31:0] data;
    repeat (10) @(posedge clk_reg);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;

    // MAP AND RESET VALUES
    expect_read(ID, {16'h4c44, 8'h01, 8'(LANES)});
    expect_read(CONTROL, 32'd0);
    expect_read(ITERATIONS, 32'd50);
    expect_read(GAIN, GAIN_RESET);
    expect_read(CIRCULANTS, 32'd1536);
    expect_read(STATUS, 32'd0);
    expect_read(16'h0006, 32'd0);
    expect_read(16'h8800, 32'd0);
    write(16'h0006, 32'hffff_ffff);
    write(CONTROL, 32'hffff_fffe);
    expect_read(CONTROL, 32'd0);
    write(CONTROL, 32'd1);
    expect_read(CONTROL, 32'd1);
    write(CONTROL, 32'd0);
    write(GAIN, 32'hdead_beef);
    expect_read(GAIN, 32'h0000_beef);
    write(CIRCULANTS, 32'hffff_f801);
    expect_read(CIRCULANTS, 32'h0000_0801);
    write(ID, 32'd0);
    expect_read(ID, {16'h4c44, 8'h01, 8'(LANES)});

    // ITERATIONS RANGE
    write(ITERATIONS, 32'd500);
    expect_read(ITERATIONS, 32'd500);
    expect_read(STATUS, 32'd0);
    write(ITERATIONS, 32'd0);
    expect_read(ITERATIONS, 32'd500);
    expect_read(STATUS, 32'h4);
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'd0);
    write(ITERATIONS, 32'd501);
    write(ITERATIONS, 32'h0001_0001);
    expect_read(ITERATIONS, 32'd500);
    expect_read(STATUS, 32'h4);
    write(STATUS, 32'hffff_fffb);
    expect_read(STATUS, 32'h4);
    write(STATUS, 32'h4);
    write(ITERATIONS, 32'd1);
    expect_read(ITERATIONS, 32'd1);
    expect_read(STATUS, 32'd0);

    // CODE TABLE WHILE IDLE
    write(TABLE + 16'd4, 32'h0123);
    write(TABLE + 16'd12, 32'h0456);
    write(TABLE + 16'd2047, 32'hffff_fabc);
    expect_read(TABLE + 16'd4, 32'h0123);
    expect_read(TABLE + 16'd12, 32'h0456);
    expect_read(TABLE + 16'd2047, 32'h0abc);

    // RESETS IN MID-ACCESS
    for (int offset = 0; offset < MAX_OFFSET; offset++) begin
      cut_access(1'b1, 1'b0, offset, offset % 4 == 3);
      cut_access(1'b0, 1'b1, offset, offset % 4 == 1);
      cut_access(1'b1, 1'b1, offset, offset % 4 == 2);
    end

    $display("%0d accesses, %0d cut by a reset, worst acknowledge %0d clk_reg cycles", accesses, runs,
             worst_ack);
    $display("worst acknowledge of a cut access %0d clk_reg cycles after the reset's release",
             worst_after_reset);
    if (worst_ack > 16) begin
      $display("ERROR acknowledge later than 16 clk_reg cycles");
      errors++;
    end
    if (worst_after_reset > 16 || worst_after_reset == 0) begin
      $display("ERROR acknowledge of a cut access %0d clk_reg cycles after the release",
               worst_after_reset);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_reg LANES=%0d clk_reg half period %0.2f ns", LANES, REG_HALF);
    end else begin
      $display("FAIL top_reg LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
