`timescale 1ns/1ps

module ldpc_dec_tb;

  // SIZES
  // The bench takes Z from the ID register after the first reset, so that it follows LANES
  // without a parameter of its own. The case files must have the matching line counts.
  localparam int MAX_Z = 32;
  localparam int MAX_SYNDROME_BEATS = 7 * MAX_Z / 2;
  localparam int MAX_VECTORS = 64 * MAX_Z;
  localparam int TABLE_WORDS = 2048;
  localparam int SLOT = 16;
  localparam int MAX_FRAMES = 256;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_ITERATIONS = 16'h0002;
  localparam logic [15:0] ADDR_GAIN = 16'h0003;
  localparam logic [15:0] ADDR_CIRCULANTS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_TABLE = 16'h8000;

  localparam logic [31:0] RESET_ITERATIONS = 32'd50;
  localparam logic [31:0] RESET_GAIN = 32'h0e3e;
  localparam logic [31:0] RESET_CIRCULANTS = 32'd1536;

  // RESET AND HANDSHAKE LIMITS
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_REG_CYCLES = 8;
  localparam int ACK_CYCLES = 16;
  localparam int READY_CYCLES = 8;
  localparam int HANG_REG_CYCLES = 400;

  localparam string CASES = "tests/cases/";

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [95:0] s_smp_tdata = '0;
  logic s_smp_tvalid = 1'b0;
  logic s_smp_tlast = 1'b0;
  wire s_smp_tready;

  logic [127:0] s_side_tdata = '0;
  logic s_side_tvalid = 1'b0;
  logic s_side_tlast = 1'b0;
  wire s_side_tready;

  wire [63:0] m_dec_tdata;
  wire m_dec_tvalid;
  wire m_dec_tlast;
  logic m_dec_tready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  ldpc_dec dut (
    .clk(clk), .rst_n(rst_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .s_smp_tdata(s_smp_tdata), .s_smp_tvalid(s_smp_tvalid), .s_smp_tready(s_smp_tready),
    .s_smp_tlast(s_smp_tlast),
    .s_side_tdata(s_side_tdata), .s_side_tvalid(s_side_tvalid), .s_side_tready(s_side_tready),
    .s_side_tlast(s_side_tlast),
    .m_dec_tdata(m_dec_tdata), .m_dec_tvalid(m_dec_tvalid), .m_dec_tready(m_dec_tready),
    .m_dec_tlast(m_dec_tlast),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  int lanes = MAX_Z;
  int syndrome_beats = MAX_SYNDROME_BEATS;
  int vectors = MAX_VECTORS;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.0;
  real reg_period = 5.0;
  real reg_phase = 0.3;
  real reg_half = 2.5;
  real idle_half = 20.0;
  bit reg_idle = 1'b0;
  real guard = 0.05;
  real watchdog_ns = 2.0e6;
  bit nominal = 1'b0;
  bit judge = 1'b0;
  bit scramble = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  int printed = 0;
  int checks = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from +seed on any simulator.
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // REPORTING
  function automatic void fail(string what);
    errors++;
    if (printed < 60 && !finished) begin
      printed++;
      $display("BENCH FAIL cycle %0d, %0.2f ns: %s", cycle, $realtime, what);
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("BENCH SUMMARY test=%s seed=%0d checks=%0d failures=%0d", test_name, seed, checks,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks", errors);
    $finish;
  endfunction

  function automatic void fatal(string what);
    fail(what);
    finish_run();
  endfunction

  // An X or Z anywhere makes the XOR reduction X.
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  // CASE FILES
  logic [127:0] hex_words [$];

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // Every non-blank line must be one word of hex digits (an optional // comment aside), and
  // the word count must match, so that a short or garbled file stops the run.
  function automatic void read_hex(string name, int lines, int width);
    int fd;
    int line_number;
    string line;
    fd = $fopen({CASES, name}, "r");
    if (fd == 0) fatal($sformatf("case file %s%s is missing", CASES, name));
    hex_words.delete();
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      int first;
      int last;
      int digits;
      logic [127:0] value;
      line_number++;
      first = 0;
      last = line.len() - 1;
      for (int i = 0; i + 1 < line.len(); i++)
        if (line[i] == "/" && line[i + 1] == "/") begin
          last = i - 1;
          break;
        end
      while (first <= last && (line[first] == " " || line[first] == "\t")) first++;
      while (last >= first && (line[last] == " " || line[last] == "\t" ||
                               line[last] == "\n" || line[last] == "\r")) last--;
      if (last < first) continue;
      value = '0;
      digits = 0;
      for (int i = first; i <= last; i++) begin
        int nibble;
        if (line[i] == "_") continue;
        nibble = hex_digit(line[i]);
        if (nibble < 0) begin
          $fclose(fd);
          fatal($sformatf("%s line %0d is not a hex word", name, line_number));
        end
        value = (value << 4) | 128'(nibble);
        digits++;
      end
      if (digits > 32 || (width < 128 && (value >> width) != 0)) begin
        $fclose(fd);
        fatal($sformatf("%s line %0d is wider than %0d bits", name, line_number, width));
      end
      hex_words.push_back(value);
    end
    $fclose(fd);
    if (lines > 0 && hex_words.size() != lines)
      fatal($sformatf("%s holds %0d words, %0d expected", name, hex_words.size(), lines));
    if (hex_words.size() == 0) fatal($sformatf("%s is empty", name));
  endfunction

  function automatic logic [15:0] read_gain(string name);
    logic [127:0] word;
    read_hex(name, 1, 16);
    word = hex_words[0];
    return word[15:0];
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h4C44, 8'h01, 8'(lanes)};
  endfunction

  // STATUS WORD
  function automatic logic [63:0] status_word(int code, bit framing, bit dropped, int iterations,
                                              int layer);
    logic [63:0] word;
    word = '0;
    word[3:0] = code[3:0];
    word[4] = framing;
    word[5] = dropped;
    word[24:16] = iterations[8:0];
    word[40:32] = layer[8:0];
    return word;
  endfunction

  function automatic string status_text(logic [63:0] word);
    return $sformatf("code %0d framing %0d dropped %0d iterations %0d layer %0d frame %0d",
                     word[3:0], word[4], word[5], word[24:16], word[40:32], word[63:48]);
  endfunction

  // STREAM DRIVERS
  // Queue entries carry a hold flag above tlast: the driver keeps that beat back for
  // hold_cycles before offering it, so one input of a vector can be offered alone.
  logic [129:0] side_queue [$];
  logic [97:0] smp_queue [$];
  int gap_pct = 0;
  int gap_max = 1;
  int ready_pct = 100;
  int hold_cycles = 48;
  bit dec_hold = 1'b0;
  int side_wait = 0;
  int smp_wait = 0;
  bit side_held = 1'b0;
  bit smp_held = 1'b0;
  logic [129:0] side_head = '0;
  logic [97:0] smp_head = '0;

  always @(posedge clk) begin : side_driver
    if (scramble) begin
      s_side_tvalid <= rand32() % 2 == 0;
      s_side_tlast <= rand32() % 2 == 0;
      s_side_tdata <= rand128();
    end else if (rst_n !== 1'b1) begin
      side_queue.delete();
      side_wait = 0;
      side_held = 1'b0;
      s_side_tvalid <= 1'b0;
    end else begin
      if (s_side_tvalid && s_side_tready) void'(side_queue.pop_front());
      side_head = side_queue.size() > 0 ? side_queue[0] : '0;
      if (!s_side_tvalid || s_side_tready) begin
        if (side_wait > 0) begin
          side_wait--;
          s_side_tvalid <= 1'b0;
        end else if (side_queue.size() == 0) begin
          s_side_tvalid <= 1'b0;
        end else if (side_head[129] && !side_held) begin
          side_held = 1'b1;
          side_wait = hold_cycles - 1;
          s_side_tvalid <= 1'b0;
        end else if (gap_pct > 0 && rand_range(0, 99) < gap_pct) begin
          side_wait = rand_range(0, gap_max - 1);
          s_side_tvalid <= 1'b0;
        end else begin
          side_held = 1'b0;
          s_side_tvalid <= 1'b1;
          s_side_tlast <= side_head[128];
          s_side_tdata <= side_head[127:0];
        end
      end
      if (!(s_side_tvalid && !s_side_tready) && (side_wait > 0 || side_queue.size() == 0)) begin
        s_side_tdata <= rand128();
        s_side_tlast <= rand32() % 2 == 0;
      end
    end
  end

  always @(posedge clk) begin : smp_driver
    if (scramble) begin
      s_smp_tvalid <= rand32() % 2 == 0;
      s_smp_tlast <= rand32() % 2 == 0;
      s_smp_tdata <= rand128();
    end else if (rst_n !== 1'b1) begin
      smp_queue.delete();
      smp_wait = 0;
      smp_held = 1'b0;
      s_smp_tvalid <= 1'b0;
    end else begin
      if (s_smp_tvalid && s_smp_tready) void'(smp_queue.pop_front());
      smp_head = smp_queue.size() > 0 ? smp_queue[0] : '0;
      if (!s_smp_tvalid || s_smp_tready) begin
        if (smp_wait > 0) begin
          smp_wait--;
          s_smp_tvalid <= 1'b0;
        end else if (smp_queue.size() == 0) begin
          s_smp_tvalid <= 1'b0;
        end else if (smp_head[97] && !smp_held) begin
          smp_held = 1'b1;
          smp_wait = hold_cycles - 1;
          s_smp_tvalid <= 1'b0;
        end else if (gap_pct > 0 && rand_range(0, 99) < gap_pct) begin
          smp_wait = rand_range(0, gap_max - 1);
          s_smp_tvalid <= 1'b0;
        end else begin
          smp_held = 1'b0;
          s_smp_tvalid <= 1'b1;
          s_smp_tlast <= smp_head[96];
          s_smp_tdata <= smp_head[95:0];
        end
      end
      if (!(s_smp_tvalid && !s_smp_tready) && (smp_wait > 0 || smp_queue.size() == 0)) begin
        s_smp_tdata <= 96'(rand128());
        s_smp_tlast <= rand32() % 2 == 0;
      end
    end
  end

  // With status_hold set, m_dec_tready falls after a frame's last decision beat, so that its
  // status beat waits, and rises in the cycle after status_release is set; the acceptance of
  // the status beat clears status_release.
  bit status_hold = 1'b0;
  bit status_release = 1'b0;
  int held_beats = 0;

  always @(posedge clk) begin : ready_driver
    if (scramble) m_dec_tready <= rand32() % 2 == 0;
    else if (status_hold && rst_n === 1'b1) begin
      if (m_dec_tvalid === 1'b1 && m_dec_tready === 1'b1) begin
        if (m_dec_tlast === 1'b1) begin
          held_beats = 0;
          status_release = 1'b0;
        end else begin
          held_beats++;
        end
      end
      m_dec_tready <= held_beats < lanes || status_release;
    end
    else m_dec_tready <= !dec_hold && (ready_pct >= 100 || rand_range(0, 99) < ready_pct);
  end

  // STREAM MONITOR
  // Input and output checks share one process, so that the phase seen by the input checks
  // in the cycle of a status beat is still the unload.
  typedef enum logic [1:0] {IDLE, SYNDROME, LOAD, DRAIN} phase_t;

  phase_t phase = IDLE;
  int syndrome_count = 0;
  int vector_count = 0;
  int frames_started = 0;
  int frames_done = 0;
  int frames_since_reset = 0;
  int enable_state = 0;                 // 0 clear, 1 set, 2 being written
  longint last_vector_cycle = 0;
  longint frame_start [MAX_FRAMES];
  longint frame_loaded [MAX_FRAMES];
  longint frame_first_valid [MAX_FRAMES];
  longint frame_end [MAX_FRAMES];

  logic [MAX_Z*64-1:0] expect_decisions [$];
  logic [63:0] expect_status [$];
  string expect_name [$];
  int out_beat = 0;
  int beat_misses = 0;
  bit out_pending = 1'b0;
  logic [63:0] out_held_data = '0;
  logic out_held_last = 1'b0;
  logic [63:0] last_status = '0;

  always @(posedge clk) begin : stream_monitor
    logic side_fire;
    logic smp_fire;
    logic out_fire;
    if (rst_n !== 1'b1) begin
      if (judge) begin
        if (s_smp_tready !== 1'b0) fail("s_smp_tready not low during core reset");
        if (s_side_tready !== 1'b0) fail("s_side_tready not low during core reset");
        if (m_dec_tvalid !== 1'b0) fail("m_dec_tvalid not low during core reset");
      end
      phase = IDLE;
      syndrome_count = 0;
      vector_count = 0;
      frames_since_reset = 0;
      expect_decisions.delete();
      expect_status.delete();
      expect_name.delete();
      out_beat = 0;
      beat_misses = 0;
      out_pending = 1'b0;
    end else if (judge) begin
      if (unknown({s_smp_tready, s_side_tready, m_dec_tvalid}))
        fail("unknown value on a stream handshake output");
      if (m_dec_tvalid === 1'b1 && unknown({m_dec_tdata, m_dec_tlast}))
        fail("unknown value on m_dec_tdata or m_dec_tlast while valid");
      side_fire = s_side_tvalid && s_side_tready;
      smp_fire = s_smp_tvalid && s_smp_tready;
      out_fire = m_dec_tvalid && m_dec_tready;

      // input phases
      case (phase)
        IDLE: begin
          if (s_smp_tready === 1'b1) fail("s_smp_tready high between frames");
          if (s_side_tready === 1'b1 && enable_state == 0)
            fail("s_side_tready high while CONTROL.ENABLE is clear");
          if (side_fire) begin
            if (frames_started < MAX_FRAMES) begin
              frame_start[frames_started] = cycle;
              frame_loaded[frames_started] = 0;
              frame_first_valid[frames_started] = 0;
              frame_end[frames_started] = 0;
            end
            frames_started++;
            phase = SYNDROME;
            syndrome_count = 1;
            vector_count = 0;
          end
        end
        SYNDROME: begin
          if (s_smp_tready === 1'b1) fail("s_smp_tready high in the syndrome phase");
          if (side_fire) syndrome_count++;
        end
        LOAD: begin
          if (s_smp_tready !== s_side_tready)
            fail($sformatf("ready outputs differ in the load phase (s_smp %b, s_side %b)",
                           s_smp_tready, s_side_tready));
          if (s_smp_tready === 1'b1 && !(s_smp_tvalid && s_side_tvalid))
            fail($sformatf("ready raised for vector %0d without both tvalid inputs high",
                           vector_count));
          if (smp_fire) begin
            if (vector_count > 0 && cycle - last_vector_cycle < SLOT)
              fail($sformatf("vectors %0d and %0d accepted %0d cycles apart", vector_count - 1,
                             vector_count, cycle - last_vector_cycle));
            last_vector_cycle = cycle;
            vector_count++;
            if (vector_count == vectors) begin
              phase = DRAIN;
              if (frames_started <= MAX_FRAMES) frame_loaded[frames_started - 1] = cycle;
            end
          end
        end
        DRAIN: begin
          if (s_smp_tready === 1'b1 || s_side_tready === 1'b1)
            fail("stream ready high between the last vector and the status beat");
        end
      endcase
      if (phase == SYNDROME && syndrome_count == syndrome_beats) phase = LOAD;

      // output beats
      if (out_pending) begin
        if (m_dec_tvalid !== 1'b1)
          fail($sformatf("m_dec_tvalid fell before beat %0d was accepted", out_beat));
        else if (m_dec_tdata !== out_held_data || m_dec_tlast !== out_held_last)
          fail($sformatf("m_dec beat %0d changed while stalled", out_beat));
      end
      if (m_dec_tvalid === 1'b1 && phase != DRAIN)
        fail($sformatf("m_dec_tvalid high after %0d syndrome beats and %0d vectors",
                       syndrome_count, vector_count));
      if (m_dec_tvalid === 1'b1 && phase == DRAIN && frames_started <= MAX_FRAMES &&
          frame_first_valid[frames_started - 1] == 0)
        frame_first_valid[frames_started - 1] = cycle;
      if (out_fire && phase == DRAIN) begin
        if (expect_status.size() == 0) begin
          fail("output beat with no frame expected");
        end else if (out_beat < lanes) begin
          logic [MAX_Z*64-1:0] decisions;
          logic [63:0] expected;
          decisions = expect_decisions[0];
          expected = decisions[out_beat*64 +: 64];
          checks++;
          if (m_dec_tlast !== 1'b0) fail($sformatf("m_dec_tlast on decision beat %0d", out_beat));
          if (m_dec_tdata !== expected) begin
            beat_misses++;
            if (beat_misses <= 4)
              fail($sformatf("frame %0d (%s) decision beat %0d: expected %h, seen %h",
                             frames_since_reset, expect_name[0], out_beat,
                             expected, m_dec_tdata));
            else errors++;
          end
          out_beat++;
        end else begin
          logic [63:0] expected;
          expected = expect_status[0];
          expected[63:48] = frames_since_reset[15:0];
          checks++;
          if (beat_misses > 4)
            $display("BENCH FAIL frame %0d (%s): %0d of %0d decision beats differ",
                     frames_since_reset, expect_name[0], beat_misses, lanes);
          if (m_dec_tlast !== 1'b1) fail("status beat without m_dec_tlast");
          if (m_dec_tdata !== expected)
            fail($sformatf("frame %0d (%s) status: expected %h (%s), seen %h (%s)",
                           frames_since_reset, expect_name[0], expected, status_text(expected),
                           m_dec_tdata, status_text(m_dec_tdata)));
          $display("INFO cycle %0d frame %0d (%s) complete, status %h", cycle, frames_since_reset,
                   expect_name[0], m_dec_tdata);
          last_status = m_dec_tdata;
          void'(expect_decisions.pop_front());
          void'(expect_status.pop_front());
          void'(expect_name.pop_front());
          if (frames_started <= MAX_FRAMES) frame_end[frames_started - 1] = cycle;
          out_beat = 0;
          beat_misses = 0;
          frames_done++;
          frames_since_reset++;
          phase = IDLE;
        end
      end else if (out_fire) begin
        fail("output beat outside the unload");
      end
      out_pending = m_dec_tvalid === 1'b1 && m_dec_tready !== 1'b1;
      out_held_data = m_dec_tdata;
      out_held_last = m_dec_tlast;
    end
  end

  // REGISTER PORT MONITOR
  logic prev_req = 1'b0;
  logic prev_ack = 1'b0;
  logic [31:0] prev_rdata = '0;

  always @(posedge clk_reg) begin : reg_monitor
    if (judge) begin
      if (rst_n !== 1'b1 || rst_reg_n !== 1'b1) begin
        if (reg_ack !== 1'b0) fail("reg_ack not low while a reset is asserted");
      end else begin
        if (unknown(reg_ack)) fail("unknown value on reg_ack");
        if (reg_ack === 1'b1 && prev_ack !== 1'b1 && prev_req !== 1'b1)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && prev_ack === 1'b1 && prev_req === 1'b1)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && prev_ack === 1'b1 && reg_rdata !== prev_rdata)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    prev_req <= reg_req;
    prev_ack <= reg_ack;
    prev_rdata <= reg_rdata;
  end

  always @(posedge clk_reg) begin : reg_scrambler
    if (scramble) begin
      reg_we <= rand32() % 2 == 0;
      reg_addr <= 16'(rand32());
      reg_wdata <= rand32();
      if (!judge || (rst_n !== 1'b1 && rst_reg_n !== 1'b1)) reg_req <= rand32() % 2 == 0;
      else reg_req <= 1'b0;
    end
  end

  // RESETS
  // Resets, like every other input, change guard ns after a clock edge. Both clocks toggle
  // on a 0.1 ns grid, so no input change meets a clock edge and every pulse spans an exact
  // number of edges.
  bit req_at_release = 1'b0;
  bit control_in_flight = 1'b0;
  bit reg_busy = 1'b0;
  int ack_worst = 0;
  longint last_release_reg_cycle = -1000;

  task automatic check_reset_outputs(bit core);
    if (core) begin
      if (s_smp_tready !== 1'b0) fail("s_smp_tready not low right after rst_n fell");
      if (s_side_tready !== 1'b0) fail("s_side_tready not low right after rst_n fell");
      if (m_dec_tvalid !== 1'b0) fail("m_dec_tvalid not low right after rst_n fell");
    end
    if (reg_ack !== 1'b0) fail("reg_ack not low right after a reset fell");
  endtask

  task automatic pulse_reset(bit core, bit reg_side);
    int clk_edges;
    int reg_edges;
    clk_edges = 0;
    reg_edges = 0;
    if (core) begin
      rst_n = 1'b0;
      if (!control_in_flight) enable_state = 0;
    end
    if (reg_side) rst_reg_n = 1'b0;
    fork
      begin
        #(guard / 2);
        judge = 1'b1;
        check_reset_outputs(core);
      end
      while (clk_edges < RESET_CLK_CYCLES) begin
        @(posedge clk);
        clk_edges++;
        if (clk_edges >= RESET_CLK_CYCLES - 2 && reg_edges >= RESET_REG_CYCLES - 1)
          scramble = 1'b0;
      end
      while (reg_edges < RESET_REG_CYCLES) begin
        @(posedge clk_reg);
        reg_edges++;
        if (clk_edges >= RESET_CLK_CYCLES - 2 && reg_edges >= RESET_REG_CYCLES - 1)
          scramble = 1'b0;
      end
    join
    #(guard);
    if (scramble) scramble = 1'b0;
    if (!reg_busy) reg_req = 1'b0;
    if (s_smp_tvalid !== 1'b0 && smp_queue.size() == 0) s_smp_tvalid = 1'b0;
    if (s_side_tvalid !== 1'b0 && side_queue.size() == 0) s_side_tvalid = 1'b0;
    req_at_release = reg_req;
    if (core) rst_n = 1'b1;
    if (reg_side) rst_reg_n = 1'b1;
    last_release_reg_cycle = reg_cycle;
  endtask

  // REGISTER PORT MASTER
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    longint rise;
    longint deadline;
    int waited;
    bit cut;
    bit control;
    control = we && addr == ADDR_CONTROL;
    @(posedge clk_reg);
    rise = reg_cycle;
    #(guard);
    reg_busy = 1'b1;
    if (control) begin
      control_in_flight = 1'b1;
      enable_state = 2;
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cut = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (rst_n !== 1'b1 || rst_reg_n !== 1'b1) cut = 1'b1;
      if (waited > HANG_REG_CYCLES)
        fatal($sformatf("no reg_ack within %0d clk_reg cycles (%s 0x%04h)", HANG_REG_CYCLES,
                        we ? "write" : "read", addr));
    end while (reg_ack !== 1'b1 || rst_n !== 1'b1 || rst_reg_n !== 1'b1);
    rdata = reg_rdata;
    if (control) begin
      enable_state = wdata[0];
      control_in_flight = 1'b0;
    end
    if (nominal) begin
      deadline = rise + ACK_CYCLES;
      if ((cut || rise - last_release_reg_cycle < READY_CYCLES) &&
          last_release_reg_cycle + READY_CYCLES + ACK_CYCLES > deadline)
        deadline = last_release_reg_cycle + READY_CYCLES + ACK_CYCLES;
      checks++;
      if (reg_cycle > deadline)
        fail($sformatf("%s 0x%04h acknowledged %0d clk_reg cycles after the request%s",
                       we ? "write" : "read", addr, reg_cycle - rise,
                       cut ? " and a reset" : ""));
      if (!cut && reg_cycle - rise > ack_worst) ack_worst = int'(reg_cycle - rise);
    end
    #(guard);
    reg_req = 1'b0;
    reg_we = rand32() % 2 == 0;
    reg_addr = 16'(rand32());
    reg_wdata = rand32();
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > HANG_REG_CYCLES)
        fatal($sformatf("reg_ack still high %0d clk_reg cycles after the request fell",
                        HANG_REG_CYCLES));
    end while (reg_ack !== 1'b0);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("read of %s (0x%04h)", what, addr), data, expected);
  endtask

  // One access with a reset pulse that starts delay ns after the request rises.
  task automatic reg_access_cut(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, input bit core, input bit reg_side,
                                input real delay);
    logic [31:0] data;
    fork
      reg_access(we, addr, wdata, data);
      begin
        @(posedge reg_req);
        #(delay);
        pulse_reset(core, reg_side);
      end
    join
    rdata = data;
  endtask

  // A write request that rises just after the first clk_reg edge of a reset and falls before
  // the release. The port is in reset for the whole request, so the write must not happen.
  task automatic reg_abandon(bit core, bit reg_side, logic [15:0] addr, logic [31:0] wdata);
    @(posedge clk_reg);
    #(guard);
    fork
      pulse_reset(core, reg_side);
      begin
        @(posedge clk_reg);
        #(guard);
        reg_busy = 1'b1;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = addr;
        reg_wdata = wdata;
        repeat (4) @(posedge clk_reg);
        #(guard);
        reg_req = 1'b0;
        reg_busy = 1'b0;
      end
    join
  endtask

  // CODE TABLE
  logic [11:0] table_shadow [TABLE_WORDS];
  bit table_known [TABLE_WORDS];
  int table_count = 0;
  int table_cuts = 0;                   // resets cutting table writes still to place
  bit table_cut_core = 1'b1;

  task automatic load_table(string name);
    logic [11:0] entries [TABLE_WORDS];
    int lines;
    int count;
    int limit;
    int written;
    int cuts;
    logic [127:0] word;
    read_hex({name, ".table.hex"}, 0, 12);
    lines = hex_words.size();
    if (lines > TABLE_WORDS) fatal($sformatf("%s.table.hex holds %0d words", name, lines));
    for (int i = 0; i < lines; i++) begin
      word = hex_words[i];
      entries[i] = word[11:0];
    end
    read_hex({name, ".count.hex"}, 1, 16);
    word = hex_words[0];
    count = int'(word[15:0]);
    // A count out of range stops the frame at its start, so only the table's used part is
    // written then, not the zero entries that fill the file.
    if (count >= 1 && count <= TABLE_WORDS) begin
      limit = count < lines ? count : lines;
    end else begin
      limit = 0;
      for (int i = 0; i < lines; i++) if (entries[i] != 0) limit = i + 1;
    end
    written = 0;
    cuts = 0;
    for (int i = 0; i < limit; i++) begin
      if (table_known[i] && table_shadow[i] == entries[i]) continue;
      if (table_cuts > 0 && rand_range(0, limit - 1) < 8) begin
        logic [31:0] unused;
        table_cuts--;
        cuts++;
        reg_access_cut(1'b1, ADDR_TABLE + 16'(i), 32'(entries[i]), unused, table_cut_core,
                       !table_cut_core, real'(rand_range(0, 40)) * clk_period);
      end else begin
        reg_write(ADDR_TABLE + 16'(i), 32'(entries[i]));
      end
      table_shadow[i] = entries[i];
      table_known[i] = 1'b1;
      written++;
    end
    reg_write(ADDR_CIRCULANTS, 32'(count));
    table_count = count;
    $display("INFO cycle %0d table %s loaded: %0d circulants, %0d entries written, %0d cut",
             cycle, name, count, written, cuts);
  endtask

  task automatic check_table(int count);
    logic [31:0] data;
    int misses;
    misses = 0;
    for (int i = 0; i < count; i++) begin
      reg_read(ADDR_TABLE + 16'(i), data);
      checks++;
      if (data !== 32'(table_shadow[i])) begin
        misses++;
        if (misses <= 4)
          fail($sformatf("TABLE[%0d] reads %0h, %0h written", i, data, table_shadow[i]));
        else errors++;
      end
    end
    $display("INFO cycle %0d table read back: %0d entries, %0d differ", cycle, count, misses);
  endtask

  // FRAMES
  logic [127:0] syndrome_data [MAX_SYNDROME_BEATS];
  logic [95:0] sample_data [MAX_VECTORS];
  logic [127:0] coeff_data [MAX_VECTORS];
  string frame_loaded_name = "";
  bit junk_high = 1'b0;

  // Faults on tlast, each one beat of one input stream; a frame takes a mask of them.
  localparam int FAULT_SYNDROME_MISSING = 1;
  localparam int FAULT_SYNDROME_EARLY = 2;
  localparam int FAULT_COEFF_MISSING = 3;
  localparam int FAULT_SAMPLE_EARLY = 4;
  localparam int FAULT_SAMPLE_MISSING = 5;
  localparam int FAULT_COEFF_EARLY = 6;

  task automatic read_frame(string name);
    logic [127:0] word;
    if (name == frame_loaded_name) return;
    read_hex({name, ".syndrome.hex"}, syndrome_beats, 128);
    for (int i = 0; i < syndrome_beats; i++) syndrome_data[i] = hex_words[i];
    read_hex({name, ".samples.hex"}, vectors, 96);
    for (int i = 0; i < vectors; i++) begin
      word = hex_words[i];
      sample_data[i] = word[95:0];
    end
    read_hex({name, ".coeffs.hex"}, vectors, 128);
    for (int i = 0; i < vectors; i++) coeff_data[i] = hex_words[i];
    frame_loaded_name = name;
  endtask

  // Queue one frame on both inputs and its expected output. An empty decision file means
  // a table error, whose decision beats are zero and whose iteration count is 0.
  task automatic queue_frame(string name, string decisions, int iterations, int faults = 0,
                             bit one_sided = 0, int code = 0, int layer = 0, bit dropped = 0);
    logic [MAX_Z*64-1:0] expected;
    read_frame(name);
    expected = '0;
    if (decisions != "") begin
      read_hex(decisions, lanes, 64);
      for (int m = 0; m < lanes; m++) begin
        logic [127:0] word;
        word = hex_words[m];
        expected[m*64 +: 64] = word[63:0];
      end
    end
    for (int i = 0; i < syndrome_beats; i++) begin
      logic last;
      last = i == syndrome_beats - 1;
      if (faults[FAULT_SYNDROME_MISSING] && i == syndrome_beats - 1) last = 1'b0;
      if (faults[FAULT_SYNDROME_EARLY] && i == 55) last = 1'b1;
      side_queue.push_back({1'b0, last, syndrome_data[i]});
    end
    for (int v = 0; v < vectors; v++) begin
      logic side_last;
      logic smp_last;
      logic [127:0] coeff;
      side_last = v == vectors - 1;
      smp_last = v == vectors - 1;
      if (faults[FAULT_COEFF_MISSING] && v == vectors - 1) side_last = 1'b0;
      if (faults[FAULT_COEFF_EARLY] && v == 7) side_last = 1'b1;
      if (faults[FAULT_SAMPLE_MISSING] && v == vectors - 1) smp_last = 1'b0;
      if (faults[FAULT_SAMPLE_EARLY] && v == 1000) smp_last = 1'b1;
      coeff = coeff_data[v];
      if (junk_high) coeff[127:96] = rand32();
      side_queue.push_back({one_sided && v == 100, side_last, coeff});
      smp_queue.push_back({one_sided && v == 200, smp_last, sample_data[v]});
    end
    expect_decisions.push_back(expected);
    expect_status.push_back(status_word(code, faults != 0, dropped,
                                        code != 0 ? 0 : iterations, layer));
    expect_name.push_back(decisions != "" ? decisions : $sformatf("%s, error %0d", name, code));
  endtask

  // WAITS
  localparam int UNTIL_STARTED = 0;
  localparam int UNTIL_DONE = 1;
  localparam int UNTIL_SYNDROME = 2;
  localparam int UNTIL_VECTORS = 3;
  localparam int UNTIL_DRAIN = 4;
  localparam int UNTIL_VALID = 5;

  function automatic bit reached(int what, int count);
    case (what)
      UNTIL_STARTED: return frames_started >= count;
      UNTIL_DONE: return frames_done >= count;
      UNTIL_SYNDROME: return phase == SYNDROME && syndrome_count >= count || phase > SYNDROME;
      UNTIL_VECTORS: return phase == LOAD && vector_count >= count || phase == DRAIN;
      UNTIL_DRAIN: return phase == DRAIN;
      UNTIL_VALID: return phase == DRAIN && m_dec_tvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // Waits return guard ns after a clk edge, so that whatever the test does next never meets
  // a clock edge. With idle set, clk_reg slows to its idle period for the wait, because its
  // edges cost more simulation time than those of clk, and is back at the run's period
  // before the wait ends.
  task automatic wait_until(int what, int count, longint limit, string text, bit idle = 0);
    longint start;
    start = cycle;
    if (idle && idle_half > 0.0 && !reg_busy) reg_idle = 1'b1;
    while (!reached(what, count)) begin
      @(posedge clk);
      if (cycle - start > limit)
        fatal($sformatf("time-out: no %s within %0d cycles", text, limit));
    end
    if (reg_idle) begin
      reg_idle = 1'b0;
      repeat (2) @(posedge clk_reg);
    end
    @(posedge clk);
    #(guard);
  endtask

  function automatic longint frame_limit(int iterations, int circulants);
    return longint'(4 * syndrome_beats + 3 * SLOT * vectors + 4 * iterations * circulants + 4000);
  endfunction

  task automatic wait_frames(int count, int iterations, int circulants);
    wait_until(UNTIL_DONE, count, (count - frames_done) * frame_limit(iterations, circulants),
               $sformatf("status beat of frame %0d", count - 1), 1'b1);
  endtask

  task automatic wait_clocks(int count);
    repeat (count + 1) @(posedge clk);
    #(guard);
  endtask

  task automatic configure(int iterations, logic [15:0] gain, int circulants);
    reg_write(ADDR_ITERATIONS, 32'(iterations));
    reg_write(ADDR_GAIN, 32'(gain));
    reg_write(ADDR_CIRCULANTS, 32'(circulants));
  endtask

  task automatic check_status_reg(int frames, int code, bit dropped, bit bad_write);
    logic [31:0] expected;
    expected = '0;
    expected[31:16] = frames[15:0];
    expected[7:4] = code[3:0];
    expected[2] = bad_write;
    expected[1] = dropped;
    reg_check(ADDR_STATUS, expected, "STATUS");
  endtask

  task automatic check_reset_values(string when);
    reg_check(ADDR_ID, id_value(), {"ID ", when});
    reg_check(ADDR_CONTROL, 32'd0, {"CONTROL ", when});
    reg_check(ADDR_ITERATIONS, RESET_ITERATIONS, {"ITERATIONS ", when});
    reg_check(ADDR_GAIN, RESET_GAIN, {"NOISE_GAIN ", when});
    reg_check(ADDR_CIRCULANTS, RESET_CIRCULANTS, {"CIRCULANTS ", when});
    reg_check(ADDR_STATUS, 32'd0, {"STATUS ", when});
  endtask

  // Both resets fall before the first clock edge. From a random start the inputs are random
  // until shortly before the resets end.
  task automatic power_on(bit random_start);
    logic [31:0] id;
    scramble = random_start;
    #(guard);
    pulse_reset(1'b1, 1'b1);

    // sizes from ID, read in the first clk_reg cycle after the resets
    reg_read(ADDR_ID, id);
    checks++;
    if (id[31:8] !== 24'h4C4401 || id[7:0] < 24 || id[7:0] > MAX_Z || id[0] !== 1'b0)
      fatal($sformatf("ID reads %h, not 4c4401 with an even LANES from 24 to %0d", id, MAX_Z));
    lanes = int'(id[7:0]);
    syndrome_beats = 7 * lanes / 2;
    vectors = 64 * lanes;
    $display("INFO LANES %0d from ID", lanes);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [15:0] gain;
    longint iteration_cycles;
    longint frame_cycles;
    power_on(1'b0);
    gain = read_gain("gain.hex");
    load_table("code");
    configure(5, gain, table_count);
    for (int f = 0; f < 4; f++)
      queue_frame($sformatf("frame%0d", f), $sformatf("frame%0d.i5.dec.hex", f), 5);
    queue_frame("weak0", "weak0.i5.dec.hex", 5);
    reg_write(ADDR_CONTROL, 32'd1);

    // weak0 once more at one iteration, where its decisions follow the first messages
    wait_until(UNTIL_STARTED, 5, 4 * frame_limit(5, table_count), "start of frame 4", 1'b1);
    reg_write(ADDR_ITERATIONS, 32'd1);
    queue_frame("weak0", "weak0.i1.dec.hex", 1);
    wait_frames(6, 5, table_count);
    check_status_reg(6, 0, 1'b0, 1'b0);

    // figures
    iteration_cycles = 0;
    for (int f = 0; f < 4; f++) begin
      longint span;
      span = frame_first_valid[f] - frame_loaded[f];
      $display("INFO frame %0d: start %0d, last vector %0d, first decision %0d, status %0d", f,
               frame_start[f], frame_loaded[f], frame_first_valid[f], frame_end[f]);
      if ((span + 4) / 5 > iteration_cycles) iteration_cycles = (span + 4) / 5;
    end
    frame_cycles = 0;
    for (int f = 1; f < 3; f++)
      if (frame_start[f + 1] - frame_start[f] > frame_cycles)
        frame_cycles = frame_start[f + 1] - frame_start[f];
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE iterations 5");
    $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  // TEST: STALLS
  string stall_frames [$];

  task automatic test_stalls();
    logic [15:0] gain;
    string faults;
    string data;
    string name;
    int count;
    int mask;
    int start;
    faults = "0,25";
    void'($value$plusargs("faults=%s", faults));
    data = "s0,edge0";
    void'($value$plusargs("frames=%s", data));
    start = 0;
    for (int i = 0; i <= data.len(); i++)
      if (i == data.len() || data[i] == ",") begin
        if (i > start) stall_frames.push_back(data.substr(start, i - 1));
        start = i + 1;
      end
    if (stall_frames.size() == 0) fatal("+frames= names no frame");
    power_on(1'b0);
    gain = read_gain("gain.hex");
    load_table("small");
    configure(1, gain, table_count);
    gap_pct = 25;
    gap_max = 40;
    ready_pct = 55;
    junk_high = 1'b1;

    // one frame for each comma-separated group of fault digits, 0 for none, taking the
    // frames of +frames in turn
    count = 0;
    mask = 0;
    for (int i = 0; i <= faults.len(); i++) begin
      if (i == faults.len() || faults[i] == ",") begin
        name = stall_frames[count % stall_frames.size()];
        queue_frame(name, {name, ".i1.dec.hex"}, 1, mask, count == 0);
        count++;
        mask = 0;
      end else if (faults[i] >= "0" && faults[i] <= "6") begin
        if (faults[i] != "0") mask |= 1 << (faults[i] - "0");
      end else begin
        fatal($sformatf("+faults=%s holds an unknown fault", faults));
      end
    end
    reg_write(ADDR_CONTROL, 32'd1);
    wait_frames(count, 1, table_count);
    check_status_reg(count, 0, 1'b0, 1'b0);
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    logic [15:0] gain;
    logic [31:0] data;
    int long_iterations;
    logic [15:0] unused_addr [8];
    long_iterations = 50;
    void'($value$plusargs("long=%d", long_iterations));
    power_on(1'b0);
    check_reset_values("after reset");

    // read back
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL, 32'h0000_0000, "CONTROL");
    reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
    reg_check(ADDR_GAIN, 32'h0000_FFFF, "NOISE_GAIN");
    reg_write(ADDR_GAIN, 32'h5A5A_A5A5);
    reg_check(ADDR_GAIN, 32'h0000_A5A5, "NOISE_GAIN");
    reg_write(ADDR_GAIN, 32'h0000_5A5A);
    reg_check(ADDR_GAIN, 32'h0000_5A5A, "NOISE_GAIN");
    reg_write(ADDR_CIRCULANTS, 32'hFFFF_FFFF);
    reg_check(ADDR_CIRCULANTS, 32'h0000_0FFF, "CIRCULANTS");
    reg_write(ADDR_CIRCULANTS, 32'hAAAA_A555);
    reg_check(ADDR_CIRCULANTS, 32'h0000_0555, "CIRCULANTS");
    reg_write(ADDR_CIRCULANTS, 32'h0000_0AAA);
    reg_check(ADDR_CIRCULANTS, 32'h0000_0AAA, "CIRCULANTS");
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_check(ADDR_ID, id_value(), "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status_reg(0, 0, 1'b0, 1'b0);

    // iteration count limits
    reg_write(ADDR_ITERATIONS, 32'd1);
    reg_check(ADDR_ITERATIONS, 32'd1, "ITERATIONS after writing 1");
    reg_write(ADDR_ITERATIONS, 32'd500);
    reg_check(ADDR_ITERATIONS, 32'd500, "ITERATIONS after writing 500");
    check_status_reg(0, 0, 1'b0, 1'b0);
    reg_write(ADDR_ITERATIONS, 32'd0);
    reg_check(ADDR_ITERATIONS, 32'd500, "ITERATIONS after writing 0");
    check_status_reg(0, 0, 1'b0, 1'b1);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_status_reg(0, 0, 1'b0, 1'b1);
    reg_write(ADDR_STATUS, 32'h0000_0004);
    check_status_reg(0, 0, 1'b0, 1'b0);
    reg_write(ADDR_ITERATIONS, 32'd50);
    reg_check(ADDR_ITERATIONS, 32'd50, "ITERATIONS after writing 50");
    reg_write(ADDR_ITERATIONS, 32'd501);
    reg_check(ADDR_ITERATIONS, 32'd50, "ITERATIONS after writing 501");
    check_status_reg(0, 0, 1'b0, 1'b1);
    reg_write(ADDR_ITERATIONS, 32'd511);
    reg_check(ADDR_ITERATIONS, 32'd50, "ITERATIONS after writing 511");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status_reg(0, 0, 1'b0, 1'b0);
    reg_write(ADDR_ITERATIONS, 32'd341);
    reg_check(ADDR_ITERATIONS, 32'd341, "ITERATIONS after writing 341");
    reg_write(ADDR_ITERATIONS, 32'd170);
    reg_check(ADDR_ITERATIONS, 32'd170, "ITERATIONS after writing 170");
    check_status_reg(0, 0, 1'b0, 1'b0);

    // unused addresses
    unused_addr = '{16'h0006, 16'h0007, 16'h0010, 16'h4005, 16'h7FFF, 16'h8800, 16'hC000,
                    16'hFFFF};
    foreach (unused_addr[i]) begin
      reg_write(unused_addr[i], 32'hFFFF_FFFF);
      reg_check(unused_addr[i], 32'h0, $sformatf("unused address 0x%04h", unused_addr[i]));
    end
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after writes to unused addresses");
    reg_check(ADDR_ITERATIONS, 32'd170, "ITERATIONS after writes to unused addresses");
    reg_check(ADDR_GAIN, 32'h5A5A, "NOISE_GAIN after writes to unused addresses");
    reg_check(ADDR_CIRCULANTS, 32'hAAA, "CIRCULANTS after writes to unused addresses");
    check_status_reg(0, 0, 1'b0, 1'b0);

    // table words
    reg_write(ADDR_TABLE + 16'd2047, 32'hFFFF_FFFF);
    reg_check(ADDR_TABLE + 16'd2047, 32'h0000_0FFF, "TABLE[2047]");
    reg_write(ADDR_TABLE + 16'd2047, 32'h0000_0AAA);
    reg_check(ADDR_TABLE + 16'd2047, 32'h0000_0AAA, "TABLE[2047]");
    reg_write(ADDR_TABLE + 16'd1024, 32'hFFFF_F555);
    reg_check(ADDR_TABLE + 16'd1024, 32'h0000_0555, "TABLE[1024]");
    reg_check(ADDR_TABLE + 16'd2047, 32'h0000_0AAA, "TABLE[2047] after a write to TABLE[1024]");
    gain = read_gain("gain.hex");
    load_table("small");
    check_table(table_count);

    // a long frame on the small table
    configure(long_iterations, gain, table_count);
    queue_frame("s0", $sformatf("s0.i%0d.dec.hex", long_iterations), long_iterations);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_until(UNTIL_SYNDROME, 1, 4000, "first syndrome beat");
    reg_read(ADDR_STATUS, data);
    expect_equal("STATUS.BUSY during a frame", 64'(data[0]), 64'd1);
    reg_check(ADDR_TABLE, 32'h0, "TABLE[0] while busy");
    wait_frames(1, long_iterations, table_count);
    check_status_reg(1, 0, 1'b0, 1'b0);
    reg_check(ADDR_TABLE, 32'(table_shadow[0]), "TABLE[0] after the frame");
    $display("INFO longest acknowledge without a reset: %0d clk_reg cycles", ack_worst);
  endtask

  // TEST: MALFORMED TABLES
  // Each frame ends on a table error (the last on none), and each status beat is accepted around
  // a STATUS read (status_read_around).
  string names [$];

  task automatic test_malformed();
    logic [15:0] gain;
    string tables;
    int start;
    int prev_code;
    power_on(1'b0);
    tables = {"err_repeat,err_long,err_repeat9,err_marks447,err_marks449,err_nomark,",
              "err_short,err_count0,err_count2049"};
    if (lanes < 32) tables = {tables, ",err_shift"};
    void'($value$plusargs("tables=%s", tables));
    start = 0;
    for (int i = 0; i <= tables.len(); i++)
      if (i == tables.len() || tables[i] == ",") begin
        if (i > start) names.push_back(tables.substr(start, i - 1));
        start = i + 1;
      end
    gain = read_gain("gain.hex");
    configure(1, gain, 448);
    reg_write(ADDR_CONTROL, 32'd1);
    // Frame n's status beat is accepted n clk cycles after a STATUS read's reg_req rises.
    status_hold = 1'b1;
    prev_code = 0;
    foreach (names[n]) begin
      int code;
      int layer;
      logic [127:0] word;
      read_hex({names[n], ".expect.hex"}, 1, 16);
      word = hex_words[0];
      code = int'(word[15:12]);
      layer = int'(word[8:0]);
      load_table(names[n]);
      queue_frame("s0", "", 1, 0, 0, code, layer);
      status_read_around(n, prev_code, code);
      wait_frames(n + 1, 1, 2048);
      check_status_reg(n + 1, code, 1'b0, 1'b0);
      prev_code = code;
    end
    load_table("small");
    queue_frame("s0", "s0.i1.dec.hex", 1);
    status_read_around(names.size(), prev_code, 0);
    status_hold = 1'b0;
    wait_frames(names.size() + 1, 1, table_count);
    check_status_reg(names.size() + 1, 0, 1'b0, 1'b0);
    $display("INFO STATUS reads around the acceptance: %0d of the moment before, %0d after",
             status_seen_before, status_seen_after);
    checks++;
    if (status_seen_before == 0 || status_seen_after == 0)
      fail("the STATUS reads did not span a status acceptance");
  endtask

  // TEST: WRITES DURING A FRAME
  task automatic test_during_frame();
    logic [15:0] gain;
    logic [15:0] gain2;
    logic [31:0] data;
    logic [11:0] entry;
    power_on(1'b0);
    gain = read_gain("gain.hex");
    gain2 = read_gain("gain2.hex");
    load_table("code");
    configure(5, gain, table_count);
    entry = table_shadow[5];
    queue_frame("frame0", "frame0.i5.dec.hex", 5, 0, 0, 0, 0, 1'b1);
    reg_write(ADDR_CONTROL, 32'd1);

    // table write in the syndrome phase, dropped
    wait_until(UNTIL_STARTED, 1, 4000, "frame start");
    reg_write(ADDR_TABLE + 16'd5, 32'(entry ^ 12'h03F));
    reg_check(ADDR_TABLE + 16'd5, 32'h0, "TABLE[5] while busy");
    reg_read(ADDR_STATUS, data);
    expect_equal("STATUS.BUSY and TABLE_DROPPED during the frame", 64'(data[1:0]), 64'd3);

    // gain changed in the middle of the load
    wait_until(UNTIL_VECTORS, 1000, frame_limit(5, table_count), "vector 1000", 1'b1);
    reg_write(ADDR_GAIN, 32'(gain2));
    reg_check(ADDR_GAIN, 32'(gain2), "NOISE_GAIN written during the load");

    // count and iterations changed in the decode
    wait_until(UNTIL_DRAIN, 0, frame_limit(5, table_count), "end of the load", 1'b1);
    reg_write(ADDR_ITERATIONS, 32'd1);
    reg_write(ADDR_CIRCULANTS, 32'd448);
    reg_write(ADDR_TABLE + 16'd6, 32'(table_shadow[6] ^ 12'h7C0));
    reg_check(ADDR_ITERATIONS, 32'd1, "ITERATIONS written during the decode");
    reg_check(ADDR_CIRCULANTS, 32'd448, "CIRCULANTS written during the decode");
    wait_frames(1, 5, table_count);

    // the drops left the table as it was
    check_status_reg(1, 0, 1'b1, 1'b0);
    reg_check(ADDR_TABLE + 16'd5, 32'(table_shadow[5]), "TABLE[5] after a dropped write");
    reg_check(ADDR_TABLE + 16'd6, 32'(table_shadow[6]), "TABLE[6] after a dropped write");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    check_status_reg(1, 0, 1'b0, 1'b0);

    // next frame with the new gain, ENABLE cleared while it runs
    reg_write(ADDR_ITERATIONS, 32'd5);
    reg_write(ADDR_CIRCULANTS, 32'(table_count));
    queue_frame("frame0", "frame0.i5.g2.dec.hex", 5);
    wait_until(UNTIL_STARTED, 2, 4000, "second frame start");
    reg_write(ADDR_CONTROL, 32'd0);
    queue_frame("frame1", "frame1.i5.dec.hex", 5);
    wait_frames(2, 5, table_count);
    wait_clocks(2000);
    expect_equal("frames started with ENABLE clear", 64'(frames_started), 64'd2);
    check_status_reg(2, 0, 1'b0, 1'b0);
    void'(expect_decisions.pop_back());
    void'(expect_status.pop_back());
    void'(expect_name.pop_back());
  endtask

  // STATUS READ AROUND A STATUS ACCEPTANCE
  // A STATUS word is of one moment: before the acceptance of a frame's status beat it reads
  // BUSY 1 with the previous frame's code and count, after it BUSY 0 with this frame's code
  // and the count that includes it. With status_hold set, the frame's status beat waits with
  // m_dec_tready low while a STATUS read is raised, and is accepted k clk cycles after reg_req
  // rises; over k = 0, 1, 2 and so on the read is performed in each cycle from after to before
  // the acceptance.
  int status_seen_before = 0;
  int status_seen_after = 0;

  task automatic status_read_around(int k, int prev_code, int code);
    longint start;
    int frames;
    logic [31:0] data;
    logic [31:0] word_before;
    logic [31:0] word_after;
    start = cycle;
    do begin
      @(posedge clk);
      #(guard);
      if (cycle - start > frame_limit(1, 2048))
        fatal($sformatf("time-out: no held status beat for k = %0d", k));
    end while (!(m_dec_tvalid === 1'b1 && m_dec_tlast === 1'b1 && m_dec_tready === 1'b0));
    wait_clocks(4);
    frames = frames_since_reset;
    fork
      reg_read(ADDR_STATUS, data);
      begin
        @(posedge reg_req);
        repeat (k) @(posedge clk);
        #(guard);
        status_release = 1'b1;
      end
    join
    wait_until(UNTIL_DONE, frames_done + (frames_since_reset == frames ? 1 : 0), 100,
               $sformatf("acceptance of the held status beat for k = %0d", k));
    word_before = {16'(frames), 8'd0, 4'(prev_code), 4'b0001};
    word_after = {16'(frames + 1), 8'd0, 4'(code), 4'b0000};
    checks++;
    if (data === word_before) status_seen_before++;
    else if (data === word_after) status_seen_after++;
    else fail($sformatf("STATUS read, acceptance %0d clk cycles after reg_req: %h, not %h or %h",
                        k, data, word_before, word_after));
  endtask

  // TEST: CORE RESET IN TRAFFIC
  task automatic restart(logic [15:0] gain);
    check_reset_values("after rst_n");
    configure(1, gain, table_count);
    reg_write(ADDR_CONTROL, 32'd1);
  endtask

  task automatic test_core_reset();
    logic [15:0] gain;
    int point;
    power_on(1'b0);
    gain = read_gain("gain.hex");

    // table load cut by core resets, then read back
    table_cuts = 4;
    table_cut_core = 1'b1;
    load_table("small");
    check_table(table_count);
    reg_check(ADDR_ITERATIONS, RESET_ITERATIONS, "ITERATIONS after the table load");
    configure(1, gain, table_count);
    reg_write(ADDR_CONTROL, 32'd1);

    // syndrome phase
    queue_frame("s0", "s0.i1.dec.hex", 1);
    point = rand_range(1, syndrome_beats - 1);
    wait_until(UNTIL_SYNDROME, point, 4000, $sformatf("syndrome beat %0d", point));
    $display("INFO cycle %0d rst_n after syndrome beat %0d", cycle, point);
    pulse_reset(1'b1, 1'b0);
    restart(gain);

    // load phase
    queue_frame("s0", "s0.i1.dec.hex", 1);
    point = rand_range(1, vectors - 64);
    wait_until(UNTIL_VECTORS, point, frame_limit(1, table_count), $sformatf("vector %0d", point),
               1'b1);
    $display("INFO cycle %0d rst_n after vector %0d", cycle, point);
    pulse_reset(1'b1, 1'b0);
    restart(gain);

    // decode
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_until(UNTIL_DRAIN, 0, frame_limit(1, table_count), "end of the load", 1'b1);
    point = rand_range(0, table_count);
    wait_clocks(point);
    if (phase != DRAIN || m_dec_tvalid === 1'b1) $display("INFO decode ended before the reset");
    $display("INFO cycle %0d rst_n %0d cycles after the last vector", cycle, point);
    pulse_reset(1'b1, 1'b0);
    restart(gain);

    // unload, with the output stalled part way
    dec_hold = 1'b1;
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_until(UNTIL_VALID, 0, frame_limit(1, table_count), "first decision beat", 1'b1);
    point = rand_range(0, lanes - 1);
    dec_hold = 1'b0;
    ready_pct = 100;
    while (out_beat < point) @(posedge clk);
    #(guard);
    dec_hold = 1'b1;
    wait_clocks(rand_range(1, 20));
    $display("INFO cycle %0d rst_n after %0d decision beats", cycle, out_beat);
    pulse_reset(1'b1, 1'b0);
    dec_hold = 1'b0;
    restart(gain);

    // full frame after the resets
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_frames(frames_done + 1, 1, table_count);
    check_status_reg(1, 0, 1'b0, 1'b0);
  endtask

  // TEST: REGISTER RESETS ACROSS A HANDSHAKE
  // Every point cuts one write and one read. A core reset restores NOISE_GAIN, so the value
  // to expect depends on whether the request was still high when the resets ended, which
  // is exactly when the access is performed again.
  task automatic reset_sweep(bit core, bit reg_side, real span, real step);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    int points;
    points = 0;
    for (int point = 0; real'(point) * step <= span; point++) begin
      real delay;
      delay = real'(point) * step;
      value = 32'(16'h1000 + points * 37);
      reg_access_cut(1'b1, ADDR_GAIN, value, data, core, reg_side, delay);
      expected = core && !req_at_release ? RESET_GAIN : value;
      reg_read(ADDR_GAIN, data);
      expect_equal($sformatf("NOISE_GAIN after a write cut %0.1f ns into its request", delay),
                   64'(data), 64'(expected));

      value = 32'(16'h8000 + points * 53);
      reg_write(ADDR_GAIN, value);
      reg_access_cut(1'b0, ADDR_GAIN, 32'h0, data, core, reg_side, delay);
      expected = core && req_at_release ? RESET_GAIN : value;
      expect_equal($sformatf("NOISE_GAIN read cut %0.1f ns into its request", delay),
                   64'(data), 64'(expected));
      points++;
    end
    $display("INFO cycle %0d %s sweep: %0d points over %0.1f ns", cycle,
             core && reg_side ? "rst_n with rst_reg_n" : core ? "rst_n" : "rst_reg_n", points,
             span);
  endtask

  task automatic test_reg_reset();
    logic [15:0] gain;
    logic [31:0] data;
    longint start;
    real span;
    power_on(1'b0);
    gain = read_gain("gain.hex");

    // the sweeps cover one whole access and a little more
    start = cycle;
    reg_read(ADDR_ID, data);
    span = real'(cycle - start) * clk_period + 4 * reg_period;
    $display("INFO one access takes %0d cycles of clk", cycle - start);
    reset_sweep(1'b0, 1'b1, span, clk_period);
    reset_sweep(1'b1, 1'b0, span, 3 * clk_period);
    reset_sweep(1'b1, 1'b1, span, 3 * clk_period);
    check_reset_values("after the sweeps");

    // a write that exists only while rst_reg_n is low
    reg_write(ADDR_GAIN, 32'h0000_0ABC);
    reg_abandon(1'b0, 1'b1, ADDR_GAIN, 32'h0000_0DEF);
    reg_check(ADDR_GAIN, 32'h0000_0ABC, "NOISE_GAIN after a write request within rst_reg_n");

    // table load cut by register resets, checked by the frame below
    table_cuts = 3;
    table_cut_core = 1'b0;
    load_table("small");
    configure(1, gain, table_count);
    reg_write(ADDR_CONTROL, 32'd1);

    // register resets while a frame runs
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_until(UNTIL_SYNDROME, 20, 4000, "syndrome beat 20");
    reg_access_cut(1'b0, ADDR_STATUS, 32'h0, data, 1'b0, 1'b1, 2 * clk_period);
    expect_equal("STATUS.BUSY read across rst_reg_n", 64'(data[0]), 64'd1);
    wait_until(UNTIL_VECTORS, 700, frame_limit(1, table_count), "vector 700", 1'b1);
    reg_access_cut(1'b1, ADDR_GAIN, 32'(gain), data, 1'b0, 1'b1, 7 * clk_period);
    wait_until(UNTIL_DRAIN, 0, frame_limit(1, table_count), "end of the load", 1'b1);
    pulse_reset(1'b0, 1'b1);
    wait_frames(1, 1, table_count);
    check_status_reg(1, 0, 1'b0, 1'b0);
    reg_check(ADDR_ITERATIONS, 32'd1, "ITERATIONS after register resets");
    reg_check(ADDR_CIRCULANTS, 32'(table_count), "CIRCULANTS after register resets");
    reg_check(ADDR_CONTROL, 32'd1, "CONTROL after register resets");
    $display("INFO longest acknowledge without a reset: %0d clk_reg cycles", ack_worst);
  endtask

  // TEST: RANDOM START
  task automatic test_reset_start();
    logic [15:0] gain;
    logic [31:0] data;
    power_on(1'b1);
    reg_check(ADDR_ID, id_value(), "ID after a random start");
    check_reset_values("after a random start");

    // both resets at once, then rst_reg_n ending before rst_n with a request waiting
    reg_write(ADDR_GAIN, 32'h0000_1234);
    reg_access_cut(1'b1, ADDR_GAIN, 32'h0000_4321, data, 1'b1, 1'b1, 3 * clk_period);
    reg_check(ADDR_GAIN, 32'h0000_4321, "NOISE_GAIN after a write cut by both resets");
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        #(10 * clk_period);
        pulse_reset(1'b1, 1'b0);
      end
      begin
        #(3 * reg_period);
        reg_write(ADDR_GAIN, 32'h0000_2468);
      end
    join
    reg_check(ADDR_GAIN, 32'h0000_2468, "NOISE_GAIN written while both resets were asserted");
    if ($test$plusargs("quick")) return;

    // synchronizers bypassed by test_mode, scan_en low
    // test_mode only changes while both resets are low, where the bypass and the
    // synchronizer both hold the asynchronous stage low.
    wait_clocks(1);
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        @(posedge clk);
        #(guard);
        test_mode = 1'b1;
      end
    join
    reg_check(ADDR_ID, id_value(), "ID after a release with test_mode set");
    check_reset_values("after a release with test_mode set");
    reg_write(ADDR_GAIN, 32'h0000_1357);
    reg_check(ADDR_GAIN, 32'h0000_1357, "NOISE_GAIN written with test_mode set");
    wait_clocks(1);
    pulse_reset(1'b0, 1'b1);
    reg_check(ADDR_GAIN, 32'h0000_1357, "NOISE_GAIN after rst_reg_n with test_mode set");
    wait_clocks(1);
    pulse_reset(1'b1, 1'b0);
    reg_check(ADDR_GAIN, RESET_GAIN, "NOISE_GAIN after rst_n with test_mode set");
    wait_clocks(1);
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        @(posedge clk);
        #(guard);
        test_mode = 1'b0;
      end
    join
    check_reset_values("after test_mode is cleared");

    gain = read_gain("gain.hex");
    load_table("small");
    configure(1, gain, table_count);
    reg_write(ADDR_CONTROL, 32'd1);
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_until(UNTIL_VECTORS, rand_range(1, 400), frame_limit(1, table_count), "a random vector",
               1'b1);
    pulse_reset(1'b1, 1'b1);
    check_reset_values("after both resets in a frame");
    configure(1, gain, table_count);
    reg_write(ADDR_CONTROL, 32'd1);
    queue_frame("s0", "s0.i1.dec.hex", 1);
    wait_frames(frames_done + 1, 1, table_count);
    check_status_reg(1, 0, 1'b0, 1'b0);
  endtask

  // RUN
  initial begin : run
    real idle_period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    idle_period = 40.0;
    void'($value$plusargs("reg_idle_ns=%f", idle_period));
    reg_half = real'(int'(reg_period * 5.0)) / 10.0;
    if (reg_half < 0.1) reg_half = 0.1;
    reg_period = 2.0 * reg_half;
    idle_half = real'(int'(idle_period * 5.0)) / 10.0;
    reg_phase = 0.1 * real'(1 + seed % 4);
    guard = clk_period / 20.0;
    nominal = clk_period > 0.99 && clk_period < 1.01 && reg_period > 4.95 && reg_period < 5.05;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_known[i] = 1'b0;
      table_shadow[i] = '0;
    end
    if (test_name == "regs") watchdog_ns = 2.0e6 + 1.2e3 * 448.0 * 500.0;
    else if (test_name == "malformed") watchdog_ns = 6.0e6;
    else watchdog_ns = 2.0e6;
    $display("INFO test=%s seed=%0d clk %0.2f ns, clk_reg %0.2f ns at %0.2f ns%s", test_name,
             seed, clk_period, reg_period, reg_phase, nominal ? " (nominal)" : "");
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          #(reg_idle ? idle_half : reg_half);
          clk_reg = ~clk_reg;
        end
      end
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_none
    if (test_name == "workload") test_workload();
    else if (test_name == "stalls") test_stalls();
    else if (test_name == "regs") test_regs();
    else if (test_name == "malformed") test_malformed();
    else if (test_name == "during_frame") test_during_frame();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "reg_reset") test_reg_reset();
    else if (test_name == "reset_start") test_reset_start();
    else fatal($sformatf("unknown test %s", test_name));
    wait_clocks(20);
    if (expect_status.size() != 0)
      fail($sformatf("%0d expected frames never completed", expect_status.size()));
    finish_run();
  end

endmodule
