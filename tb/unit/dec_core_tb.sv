// Unit testbench of dec_core: table, posteriors and degree-one words in, decisions checked.
module dec_core_tb;

  parameter int LANES = 32;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 decode_start = 1'b0;
  logic [8:0]           iterations = '0;
  logic [11:0]          circulants = '0;
  logic                 decoding;
  logic                 post_load_valid = 1'b0;
  logic [5:0]           post_load_column = '0;
  logic [8*LANES-1:0]   post_load_data = '0;
  logic                 deg1_valid = 1'b0;
  logic                 deg1_write = 1'b0;
  logic [7:0]           deg1_address = '0;
  logic [511:0]         deg1_wdata = '0;
  logic                 deg1_rvalid;
  logic [511:0]         deg1_rdata;
  logic                 table_valid = 1'b0;
  logic                 table_write = 1'b0;
  logic [10:0]          table_index = '0;
  logic [11:0]          table_wfields = '0;
  logic                 table_done;
  logic [11:0]          table_rfields;
  logic                 column_valid;
  logic [LANES-1:0]     column_bits;
  logic                 column_ready = 1'b0;
  logic [3:0]           error_code;
  logic [8:0]           error_layer;
  logic [8:0]           iterations_done;

  always #0.5 clk = ~clk;

  dec_core #(.LANES(LANES)) dut (
    .clk, .rst, .rst_stage_n(!rst), .scan_en(1'b0),
    .decode_start, .iterations, .circulants, .decoding,
    .post_load_valid, .post_load_column, .post_load_data,
    .deg1_valid, .deg1_write, .deg1_address, .deg1_wdata, .deg1_rvalid, .deg1_rdata,
    .table_valid, .table_write, .table_index, .table_wfields, .table_done, .table_rfields,
    .column_valid, .column_bits, .column_ready,
    .error_code, .error_layer, .iterations_done
  );

  logic [11:0]        table_words [2100];
  logic [8*LANES-1:0] post_words [64];
  logic [511:0]       deg1_words [224];
  logic [LANES-1:0]   expect_words [64];
  logic [31:0]        config_words [8];

  int errors = 0;
  int cycle = 0;
  int start_cycle;
  int iteration_start [0:511];
  int worst_return = 0;
  int most_messages = 0;
  int stall_scoreboard = 0;
  int stall_queue = 0;
  int stall_bank = 0;
  int stall_half = 0;
  int stall_drain = 0;
  int most_posteriors = 0;
  int first_column_cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // ITERATION TIMES AND RETURN LATENCY
  always @(posedge clk) begin
    if (dut.u_dec_ctrl.read_go && dut.u_dec_ctrl.read_index == 0)
      iteration_start[dut.u_dec_ctrl.read_iteration] = cycle;
    if (dut.u_dec_ctrl.w_issue && dut.u_dec_ctrl.w_first && dut.u_dec_ctrl.w_age + 1 > worst_return)
      worst_return = dut.u_dec_ctrl.w_age + 1;
    if (dut.u_dec_ctrl.slot && dut.u_dec_ctrl.s1_valid && !dut.u_dec_ctrl.s1_error && !dut.u_dec_ctrl.s1_issue) begin
      if (!dut.u_dec_ctrl.column_clear)
        stall_scoreboard++;
      else if (!dut.u_dec_ctrl.post_room)
        stall_queue++;
      else
        stall_bank++;
    end
    if (dut.u_dec_ctrl.slot && dut.u_dec_ctrl.running && dut.u_dec_ctrl.reading && !dut.u_dec_ctrl.failed
        && (!dut.u_dec_ctrl.s1_valid || dut.u_dec_ctrl.s1_issue) && !dut.u_dec_ctrl.read_go) begin
      if (dut.u_dec_ctrl.msg_drain || dut.u_dec_ctrl.mw_valid)
        stall_drain++;
      else
        stall_half++;
    end
    if (dut.u_dec_ctrl.msg_count > most_messages)
      most_messages = dut.u_dec_ctrl.msg_count;
    if (dut.u_dec_ctrl.post_count > most_posteriors)
      most_posteriors = dut.u_dec_ctrl.post_count;
  end

  // EVENT TRACE (+trace)
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk)
    if (trace && !dut.u_dec_ctrl.idle)
      $display("%0d rd=%0d/%0d s1=%0d[k%0d h%0d c%0d e%0d] iss=%0d push=%0d h%0d k%0d step=%0d h%0d k%0d seed%0d bw=%0d%0d wait=%0d,%0d v4=%0d last%0d | W%0d c%0d iss%0d ld%0d src%0d lc%0d held%0d pq%0d pend%0d",
        cycle, dut.u_dec_ctrl.read_go, dut.u_dec_ctrl.read_index, dut.u_dec_ctrl.s1_valid, dut.u_dec_ctrl.s1_k, dut.u_dec_ctrl.s1_half,
        dut.u_dec_ctrl.s1_column, dut.u_dec_ctrl.s1_end, dut.u_dec_ctrl.s1_issue,
        dut.u_dec_ctrl.push_go, dut.u_dec_ctrl.v_half[4], dut.u_dec_ctrl.v_k[4],
        dut.u_dec_ctrl.step_go, dut.u_dec_ctrl.slot, dut.u_dec_ctrl.back_k[dut.u_dec_ctrl.slot], dut.u_dec_ctrl.step_seed,
        dut.u_dec_ctrl.back_active[0], dut.u_dec_ctrl.back_active[1], dut.u_dec_ctrl.half_wait[0], dut.u_dec_ctrl.half_wait[1],
        dut.u_dec_ctrl.v_valid[4], dut.u_dec_ctrl.v_last[4],
        dut.u_dec_ctrl.w_valid, dut.u_dec_ctrl.w_column, dut.u_dec_ctrl.w_issue, dut.u_dec_ctrl.w_load, dut.u_dec_ctrl.w_source,
        dut.u_dec_ctrl.w_load_column, dut.u_dec_ctrl.held_valid, dut.u_dec_ctrl.post_count, dut.u_dec_ctrl.pending[dut.u_dec_ctrl.s1_column]);

  // POSTERIOR WRITE TRACE (+wtrace): column and lane 0 of every decoder write
  bit wtrace = 0;
  initial wtrace = $test$plusargs("wtrace");
  always @(posedge clk)
    if (wtrace && dut.u_dec_ctrl.w_issue && !dut.u_dec_ctrl.idle)
      $display("W %0d %0d %0d", dut.u_dec_ctrl.w_column, $signed(dut.u_post_mem.write_word[7:0]), $signed(dut.u_post_mem.write_word[15:8]));

  task automatic table_access(input logic write, input int index, input logic [11:0] fields, output logic [11:0] rfields);
    int waited;
    @(negedge clk);
    table_valid = 1'b1;
    table_write = write;
    table_index = 11'(index);
    table_wfields = fields;
    @(negedge clk);
    table_valid = 1'b0;
    waited = 1;
    while (!table_done) begin
      @(negedge clk);
      waited++;
    end
    if (waited > 8) begin
      $display("ERROR table access took %0d cycles", waited);
      errors++;
    end
    rfields = table_rfields;
  endtask

  initial begin
    int ready_percent;
    int seed;
    int column;
    logic [11:0] fields;
    int words;
    string CASE_DIR;

    if (!$value$plusargs("case=%s", CASE_DIR))
      CASE_DIR = "build/dec/t_code";

    $readmemh({CASE_DIR, "/config.hex"}, config_words);
    $readmemh({CASE_DIR, "/table.hex"}, table_words);
    $readmemh({CASE_DIR, "/post.hex"}, post_words);
    $readmemh({CASE_DIR, "/deg1.hex"}, deg1_words);
    $readmemh({CASE_DIR, "/expect.hex"}, expect_words);
    words = config_words[0];
    circulants = config_words[1][11:0];
    iterations = config_words[2][8:0];
    ready_percent = config_words[6];
    seed = config_words[7];
    void'($urandom(seed));

    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    // CODE TABLE
    for (int i = 0; i < words && i < 2048; i++)
      table_access(1'b1, i, table_words[i], fields);
    for (int i = 0; i < words && i < 2048; i += 97) begin
      table_access(1'b0, i, 12'd0, fields);
      if (fields !== table_words[i]) begin
        $display("ERROR table word %0d reads %h, wrote %h", i, fields, table_words[i]);
        errors++;
      end
    end

    // DEGREE-ONE WORDS, ONE READ BACK
    for (int a = 0; a < 224; a++) begin
      @(negedge clk);
      deg1_valid = 1'b1;
      deg1_write = 1'b1;
      deg1_address = 8'(a);
      deg1_wdata = deg1_words[a];
    end
    @(negedge clk);
    deg1_valid = 1'b1;
    deg1_write = 1'b0;
    deg1_address = 8'd77;
    @(negedge clk);
    deg1_valid = 1'b0;
    while (!deg1_rvalid) @(negedge clk);
    for (int h = 0; h < 2; h++)
      if (deg1_rdata[256*h +: 6*LANES] !== deg1_words[77][256*h +: 6*LANES]
          || deg1_rdata[256*h + 192 +: LANES] !== deg1_words[77][256*h + 192 +: LANES]) begin
        $display("ERROR degree-one read back differs in half %0d", h);
        errors++;
      end

    // TWO FRAMES BACK TO BACK
    // The second frame reloads the posteriors and must decode exactly as the first.
    for (int frame = 0; frame < 2; frame++) begin
      // POSTERIORS, IN A SCRAMBLED COLUMN ORDER
      for (int c = 0; c < 64; c++) begin
        column = (c * 37 + 11) % 64;
        @(negedge clk);
        post_load_valid = 1'b1;
        post_load_column = 6'(column);
        post_load_data = post_words[column];
      end
      @(negedge clk);
      post_load_valid = 1'b0;
      // the second frame starts right after its last load write
      if (frame == 0)
        repeat (3) @(negedge clk);

      // DECODE
      decode_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      decode_start = 1'b0;

      column = 0;
      first_column_cycle = 0;
      while (column < 64) begin
        column_ready = ($urandom_range(99) >= ready_percent);
        @(posedge clk);
        if (column_valid && column_ready) begin
          if (column == 0)
            first_column_cycle = cycle;
          if (column_bits !== expect_words[column]) begin
            $display("ERROR frame %0d column %0d decisions %h, expected %h", frame, column, column_bits, expect_words[column]);
            errors++;
          end
          column++;
        end
        if (column == 1) begin
          if (error_code !== config_words[3][3:0] || error_layer !== config_words[4][8:0]
              || iterations_done !== config_words[5][8:0]) begin
            $display("ERROR status code %0d layer %0d iterations %0d, expected %0d %0d %0d", error_code,
                     error_layer, iterations_done, config_words[3], config_words[4], config_words[5]);
            errors++;
          end
        end
        if (cycle - start_cycle > 200000) begin
          $display("ERROR timeout in the decode phase");
          errors++;
          break;
        end
        @(negedge clk);
      end
      column_ready = 1'b0;
      repeat (4) @(negedge clk);
      if (decoding !== 1'b0) begin
        $display("ERROR decoding still high after the last column");
        errors++;
      end
    end

    // FIGURES
    $display("FIGURE decode_cycles %0d", first_column_cycle - start_cycle);
    for (int i = 1; i < iterations && config_words[3] == 0; i++)
      $display("FIGURE iteration_cycles %0d (iteration %0d) %0.3f per circulant", iteration_start[i] - iteration_start[i-1],
               i - 1, real'(iteration_start[i] - iteration_start[i-1]) / real'(circulants));
    $display("FIGURE worst_return %0d", worst_return);
    $display("FIGURE queue_peak messages %0d posteriors %0d", most_messages, most_posteriors);
    $display("FIGURE read_edges_lost scoreboard %0d posterior_queue %0d bank %0d stack_half %0d message_queue %0d (frame)",
             stall_scoreboard, stall_queue, stall_bank, stall_half, stall_drain);
    if (errors == 0)
      $display("PASS %s", CASE_DIR);
    else
      $display("FAIL %s with %0d errors", CASE_DIR, errors);
    $finish;
  end

endmodule
