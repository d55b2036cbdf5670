// Scan shift through the 16 chains of the ldpc_dec netlist.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int REG_CHAIN = 15;
  localparam int MAX_BITS = 8192;
  localparam int MIN_CHECKED = 64;
  localparam int REPORT_LIMIT = 5;
  localparam logic [31:0] TAPS = 32'h80200003;

  logic clk = 0;
  logic clk_reg = 0;

  logic [95:0]  s_smp_tdata = '0;
  logic         s_smp_tvalid = 0, s_smp_tlast = 0;
  wire          s_smp_tready;
  logic [127:0] s_side_tdata = '0;
  logic         s_side_tvalid = 0, s_side_tlast = 0;
  wire          s_side_tready;
  wire  [63:0]  m_dec_tdata;
  wire          m_dec_tvalid, m_dec_tlast;
  logic         m_dec_tready = 0;
  logic         reg_req = 0, reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         rst_n = 1, rst_reg_n = 1;
  logic         scan_en = 1, test_mode = 1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ldpc_dec dut (.*);

  // CLOCKS
  // Both at 100 MHz as in shift, clk_reg 2.5 ns behind clk.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 clk_reg = ~clk_reg;
  end

  // PATTERNS
  int   chain_length [CHAINS];
  logic chain_invert [CHAINS];
  int   shift_cycles;
  logic pattern [CHAINS * MAX_BITS];
  int   shifted [CHAINS];
  int   checked [CHAINS];
  int   wrong [CHAINS];
  logic done [CHAINS];

  // A 32-bit LFSR from a seed of its own for each chain.
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      chain_invert[chain] = 0;
      shifted[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      done[chain] = 0;
    end
`include "chains.svh"
    if (!$value$plusargs("shift=%d", shift_cycles) || shift_cycles > MAX_BITS) begin
      $display("SCAN FAIL no +shift or more than %0d cycles", MAX_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D872B41 ^ (chain * 32'h9E3779B9);
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        pattern[chain * MAX_BITS + cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? TAPS : 32'h0);
      end
      scan_in[chain] = pattern[chain * MAX_BITS];
    end
  end

  // SHIFT AND COMPARE
  // After n rising edges a chain of length L shows input bit n - L, inverted once for every
  // SDFH and inverter on the way. Checks run on the falling edge, where the next bit goes in.
  task automatic step(input int chain);
    logic expected;
    int   cycle;
    shifted[chain]++;
    cycle = shifted[chain];
    if (cycle >= chain_length[chain] && cycle <= shift_cycles) begin
      expected = pattern[chain * MAX_BITS + cycle - chain_length[chain]] ^ chain_invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= REPORT_LIMIT)
          $display("SCAN FAIL chain %0d cycle %0d: scan_out[%0d] is %b, expected %b (bit %0d of the pattern)",
                   chain, cycle, chain, scan_out[chain], expected, cycle - chain_length[chain]);
      end
    end
    if (cycle < shift_cycles)
      scan_in[chain] = pattern[chain * MAX_BITS + cycle];
    else
      done[chain] = 1;
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < REG_CHAIN; chain++)
      if (!done[chain]) step(chain);

  always @(negedge clk_reg)
    if (!done[REG_CHAIN]) step(REG_CHAIN);

  // END OF RUN
  initial begin
    int failed;
    #1;
    wait (done[REG_CHAIN]);
    for (int chain = 0; chain < REG_CHAIN; chain++)
      wait (done[chain]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong", chain, chain_length[chain],
               checked[chain], wrong[chain]);
      if (chain_length[chain] == 0 || checked[chain] < MIN_CHECKED || wrong[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
