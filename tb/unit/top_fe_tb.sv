`timescale 1ns/1ps

// Three frames through the block ports, the front end and the decoder load writes against the model.
module top_fe_tb;

  parameter int    LANES = 32;
  parameter string DIR   = "build/rtl/z32";

  localparam int FRAMES     = 3;
  localparam int VECTORS    = 64 * LANES;
  localparam int COMPONENTS = 8 * VECTORS;
  localparam int BEATS      = 7 * LANES / 2;
  localparam int WORDS      = 224;

  // PORTS
  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [95:0]  s_smp_tdata = '0;
  logic         s_smp_tvalid = 1'b0;
  logic         s_smp_tready;
  logic         s_smp_tlast = 1'b0;
  logic [127:0] s_side_tdata = '0;
  logic         s_side_tvalid = 1'b0;
  logic         s_side_tready;
  logic         s_side_tlast = 1'b0;
  logic [63:0]  m_dec_tdata;
  logic         m_dec_tvalid;
  logic         m_dec_tready = 1'b0;
  logic         m_dec_tlast;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.5 clk_reg = ~clk_reg;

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
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tlast   (s_smp_tlast),
    .s_side_tdata  (s_side_tdata),
    .s_side_tvalid (s_side_tvalid),
    .s_side_tready (s_side_tready),
    .s_side_tlast  (s_side_tlast),
    .m_dec_tdata   (m_dec_tdata),
    .m_dec_tvalid  (m_dec_tvalid),
    .m_dec_tready  (m_dec_tready),
    .m_dec_tlast   (m_dec_tlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // EXPECTED DATA
  // Frames follow each other in every file. frame.hex holds the table size, the iterations of
  // the first and of the later frames, and the gain of each frame.
  logic [95:0]        smp_mem [FRAMES*VECTORS];
  logic [127:0]       coef_mem [FRAMES*VECTORS];
  logic [127:0]       syn_mem [FRAMES*BEATS];
  logic [8*LANES-1:0] post_mem [FRAMES*64];
  logic [511:0]       deg1_mem [FRAMES*WORDS];
  logic [511:0]       deg1syn_mem [FRAMES*WORDS];
  logic [63:0]        beat_mem [FRAMES*LANES];
  logic [15:0]        factor_mem [FRAMES*VECTORS];
  logic [26:0]        product_mem [FRAMES*COMPONENTS];
  logic [7:0]         llr_mem [FRAMES*COMPONENTS];
  logic [11:0]        table_mem [2048];
  logic [31:0]        frame_mem [3+FRAMES];
  string              dir;

  int errors = 0;
  int post_writes = 0;
  int deg1_load_writes = 0;
  int deg1_syndrome_writes = 0;
  int decode_starts = 0;
  int syndrome_cycles = 0;
  int load_cycles = 0;
  int last_vector = -100;
  int cycle = 0;
  int vector_count = 0;
  int side_takes = 0;
  int output_beats = 0;
  int products = 0;
  int llrs = 0;
  int front_errors = 0;
  int reports = 40;                        // front-end mismatches printed
  logic [63:0] status [FRAMES];
  int statuses = 0;
  bit stub_core;
  bit full_rate;

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    #0.1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!reg_ack);
    read_data = reg_rdata;
    if (cycles > 16) begin
      $display("ERROR acknowledge after %0d clk_reg cycles", cycles);
      errors++;
    end
    @(posedge clk_reg);
    #0.1;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  // STREAMS
  // Inputs change just after the rising edge and the handshake is sampled at the falling edge.
  // A tvalid that is up stays up until its beat moves, as AXI4-Stream requires.
  task automatic drive_syndrome(input int frame, input int wrong_last);
    int  beat;
    bit  taken;
    @(posedge clk);
    #0.1;
    beat = 0;
    while (beat < BEATS) begin
      s_side_tvalid = s_side_tvalid || full_rate || (($urandom % 8) != 0);
      s_side_tdata  = syn_mem[frame*BEATS + beat];
      s_side_tlast  = (beat == BEATS - 1) != (beat == wrong_last);
      @(negedge clk);
      taken = s_side_tvalid && s_side_tready;
      @(posedge clk);
      #0.1;
      if (taken) begin
        beat++;
        s_side_tvalid = full_rate;
      end
    end
    s_side_tvalid = 1'b0;
  endtask

  task automatic drive_vectors(input int frame);
    int vector;
    bit taken;
    @(posedge clk);
    #0.1;
    vector = 0;
    while (vector < VECTORS) begin
      s_smp_tvalid  = s_smp_tvalid || full_rate || (($urandom % 16) != 0);
      s_side_tvalid = s_side_tvalid || full_rate || (($urandom % 16) != 0);
      s_smp_tdata   = smp_mem[frame*VECTORS + vector];
      s_side_tdata  = coef_mem[frame*VECTORS + vector];
      s_smp_tlast   = vector == VECTORS - 1;
      s_side_tlast  = vector == VECTORS - 1;
      @(negedge clk);
      taken = s_smp_tvalid && s_smp_tready;
      @(posedge clk);
      #0.1;
      if (taken) begin
        vector++;
        s_smp_tvalid  = full_rate;
        s_side_tvalid = full_rate;
      end
    end
    s_smp_tvalid  = 1'b0;
    s_side_tvalid = 1'b0;
  endtask

  // MONITORS
  always @(negedge clk) begin
    if (rst_n) begin
      if ((s_smp_tvalid && s_smp_tready) != (dut.phase_load && s_side_tvalid && s_side_tready)) begin
        $display("ERROR sample and coefficient beats did not move together at %0t", $time);
        errors++;
      end
      if (s_smp_tvalid && s_smp_tready) begin
        if (cycle - last_vector < 16) begin
          $display("ERROR vectors closer than 16 cycles at %0t", $time);
          errors++;
        end
        last_vector  = cycle;
        vector_count = vector_count + 1;
      end
      cycle++;
      if (dut.phase_syndrome) syndrome_cycles++;
      if (dut.phase_load) load_cycles++;
      if (dut.post_load_valid) begin
        if (post_writes >= FRAMES * 64
            || dut.post_load_data !== post_mem[64*(post_writes/64) + dut.post_load_column]) begin
          $display("ERROR posterior word %0d of frame %0d\n  got  %h\n  want %h", dut.post_load_column,
                   post_writes / 64, dut.post_load_data, post_mem[64*(post_writes/64) + dut.post_load_column]);
          errors++;
        end
        post_writes++;
      end
      if (dut.deg1_valid && dut.deg1_write) begin
        if (dut.phase_syndrome) begin
          if (deg1_syndrome_writes >= FRAMES * WORDS
              || dut.deg1_wdata !== deg1syn_mem[WORDS*(deg1_syndrome_writes/WORDS) + dut.deg1_address]) begin
            $display("ERROR syndrome word %0d of frame %0d at cycle %0d\n  got  %h\n  want %h",
                     dut.deg1_address, deg1_syndrome_writes / WORDS, cycle, dut.deg1_wdata,
                     deg1syn_mem[WORDS*(deg1_syndrome_writes/WORDS) + dut.deg1_address]);
            errors++;
          end
          deg1_syndrome_writes++;
        end else begin
          if (deg1_load_writes >= FRAMES * WORDS
              || dut.deg1_wdata !== deg1_mem[WORDS*(deg1_load_writes/WORDS) + dut.deg1_address]) begin
            $display("ERROR degree-one word %0d of frame %0d\n  got  %h\n  want %h", dut.deg1_address,
                     deg1_load_writes / WORDS, dut.deg1_wdata,
                     deg1_mem[WORDS*(deg1_load_writes/WORDS) + dut.deg1_address]);
            errors++;
          end
          deg1_load_writes++;
        end
      end
      if (dut.decode_start) decode_starts++;
      if (m_dec_tvalid && m_dec_tready) begin
        if (m_dec_tlast) begin
          if (statuses < FRAMES) status[statuses] = m_dec_tdata;
          statuses++;
        end else begin
          if (output_beats >= LANES * (statuses + 1) || output_beats >= FRAMES * LANES
              || m_dec_tdata !== beat_mem[output_beats]) begin
            $display("ERROR decision beat %0d got %h", output_beats, m_dec_tdata);
            errors++;
          end
          output_beats++;
        end
      end
    end
  end

  // FRONT END
  // Each octonion component is checked as it leaves fe_oct, together with the fe_norm factor D
  // that fe_scale takes with it in the same cycle, and again as an LLR after rounding and
  // saturation (before the syndrome sign). Components come in frame order, vector by vector.
  task automatic front_error(input string what, input int index, input logic [31:0] got,
                             input logic [31:0] want);
    if (front_errors < reports) begin
      $display("ERROR %s of frame %0d vector %0d component %0d: got %0h, want %0h", what,
               index / COMPONENTS, (index % COMPONENTS) / 8, index % 8, got, want);
    end
    front_errors++;
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.product_valid) begin
        if (products >= FRAMES * COMPONENTS) begin
          front_error("extra product", products, 32'($unsigned(dut.product)), 32'd0);
        end else begin
          if (dut.factor !== factor_mem[products/8]) begin
            front_error("factor D", products, 32'(dut.factor), 32'(factor_mem[products/8]));
          end
          if (dut.product !== product_mem[products]) begin
            front_error("product p", products, 32'($unsigned(dut.product)), 32'(product_mem[products]));
          end
          if (dut.product_core !== (products % COMPONENTS < 64 * LANES)) begin
            front_error("core flag of product", products, 32'(dut.product_core), 32'd0);
          end
        end
        products++;
      end
      if (dut.llr_valid) begin
        if (llrs >= FRAMES * COMPONENTS) begin
          front_error("extra LLR", llrs, 32'($unsigned(dut.llr)), 32'd0);
        end else begin
          if (dut.llr !== llr_mem[llrs]) begin
            front_error("LLR", llrs, 32'($unsigned(dut.llr)), 32'(llr_mem[llrs]));
          end
          if (dut.llr_core !== (llrs % COMPONENTS < 64 * LANES)) begin
            front_error("core flag of LLR", llrs, 32'(dut.llr_core), 32'd0);
          end
        end
        llrs++;
      end
    end
  end

  always @(posedge clk) begin
    #0.1;
    m_dec_tready = full_rate || (($urandom % 4) != 0);
  end

  initial begin
    repeat (4000000) @(posedge clk);
    $display("FAIL top_fe LANES=%0d: timeout", LANES);
    $finish;
  end

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    if (data !== want) begin
      $display("ERROR read %h: got %h, want %h", address, data, want);
      errors++;
    end
  endtask

  task automatic wait_status(input int count);
    int waited;
    waited = 0;
    while (statuses < count && waited < 2000000) begin
      @(posedge clk);
      waited++;
    end
    if (statuses < count) begin
      $display("ERROR timeout waiting for status beat %0d", count);
      errors++;
    end
  endtask

  // TEST
  // Three frames back to back. The first runs on the reset value of NOISE_GAIN. During it a
  // table write is dropped, a table read returns 0, and ITERATIONS and NOISE_GAIN are changed
  // for the second frame, which has a tlast in the middle of its syndrome that must set only
  // the framing bit. NOISE_GAIN changes again during the second frame for the third.
  initial begin
    logic [31:0] data;
    logic [63:0] want;
    int          count;
    stub_core = $test$plusargs("stub");
    full_rate = $test$plusargs("full");
    if (!$value$plusargs("dir=%s", dir)) dir = DIR;
    void'($value$plusargs("reports=%d", reports));
    $readmemh({dir, "/smp.hex"}, smp_mem);
    $readmemh({dir, "/coef.hex"}, coef_mem);
    $readmemh({dir, "/syn.hex"}, syn_mem);
    $readmemh({dir, "/post.hex"}, post_mem);
    $readmemh({dir, "/deg1.hex"}, deg1_mem);
    $readmemh({dir, "/deg1syn.hex"}, deg1syn_mem);
    $readmemh({dir, stub_core ? "/beats_channel.hex" : "/beats_model.hex"}, beat_mem);
    $readmemh({dir, "/factor.hex"}, factor_mem);
    $readmemh({dir, "/product.hex"}, product_mem);
    $readmemh({dir, "/llr.hex"}, llr_mem);
    $readmemh({dir, "/table.hex"}, table_mem);
    $readmemh({dir, "/frame.hex"}, frame_mem);
    count = frame_mem[0];

    repeat (20) @(posedge clk_reg);
    rst_n     <= 1'b1;
    rst_reg_n <= 1'b1;
    repeat (4) @(posedge clk_reg);

    expect_read(16'h0000, {16'h4c44, 8'h01, 8'(LANES)});
    expect_read(16'h0003, frame_mem[3]);
    for (int i = 0; i < count; i++) begin
      reg_access(1'b1, 16'h8000 + 16'(i), 32'(table_mem[i]), data);
    end
    expect_read(16'h8000 + 16'(count - 1), 32'(table_mem[count - 1]));
    reg_access(1'b1, 16'h0004, 32'(count), data);
    reg_access(1'b1, 16'h0002, frame_mem[1], data);
    reg_access(1'b1, 16'h0001, 32'd1, data);

    // FIRST FRAME
    repeat (10) @(posedge clk);
    fork
      begin
        drive_syndrome(0, -1);
        drive_vectors(0);
      end
      begin
        wait (dut.phase_load);
        reg_access(1'b1, 16'h8000, 32'(~table_mem[0]) & 32'hfff, data);
        expect_read(16'h8000, 32'd0);
        reg_access(1'b1, 16'h0002, frame_mem[2], data);
        reg_access(1'b1, 16'h0003, frame_mem[4], data);
        expect_read(16'h0005, 32'h0000_0003);
      end
    join
    wait_status(1);
    expect_read(16'h0005, 32'h0001_0002);
    expect_read(16'h8000, 32'(table_mem[0]));
    expect_read(16'h0002, frame_mem[2]);
    expect_read(16'h0003, frame_mem[4]);
    reg_access(1'b1, 16'h0005, 32'h0000_0002, data);
    expect_read(16'h0005, 32'h0001_0000);

    // SECOND FRAME
    fork
      begin
        drive_syndrome(1, BEATS / 2);
        drive_vectors(1);
      end
      begin
        wait (dut.phase_load);
        reg_access(1'b1, 16'h0003, frame_mem[5], data);
      end
    join
    wait_status(2);
    expect_read(16'h0005, 32'h0002_0000);

    // THIRD FRAME
    drive_syndrome(2, -1);
    drive_vectors(2);
    wait_status(3);
    expect_read(16'h0005, 32'h0003_0000);

    want = (64'(frame_mem[1]) << 16) | 64'h20;
    if (statuses < 1 || status[0] !== want) begin
      $display("ERROR first status %h, want %h", status[0], want);
      errors++;
    end
    want = (64'd1 << 48) | (64'(frame_mem[2]) << 16) | 64'h10;
    if (statuses < 2 || status[1] !== want) begin
      $display("ERROR second status %h, want %h", status[1], want);
      errors++;
    end
    want = (64'd2 << 48) | (64'(frame_mem[2]) << 16);
    if (statuses != 3 || status[2] !== want) begin
      $display("ERROR third status %h, want %h", status[2], want);
      errors++;
    end

    $display("syndrome phases %0d cycles, load phases %0d cycles, %0d vectors", syndrome_cycles, load_cycles,
             vector_count);
    $display("writes: %0d syndrome, %0d posterior, %0d degree-one; %0d decode starts, %0d decision beats",
             deg1_syndrome_writes, post_writes, deg1_load_writes, decode_starts, output_beats);
    $display("front end: %0d products with their factor, %0d LLRs checked, %0d mismatches", products, llrs,
             front_errors);
    if (deg1_syndrome_writes != FRAMES * WORDS || post_writes != FRAMES * 64
        || deg1_load_writes != FRAMES * WORDS || decode_starts != FRAMES || output_beats != FRAMES * LANES
        || vector_count != FRAMES * VECTORS) begin
      $display("ERROR write counts");
      errors++;
    end
    if (products != FRAMES * COMPONENTS || llrs != FRAMES * COMPONENTS) begin
      $display("ERROR front-end counts");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top_fe LANES=%0d", LANES);
    end else begin
      $display("FAIL top_fe LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
