// Four-state reset run of the ldpc_dec netlist in functional mode.
`timescale 1ps/1ps

module reset_tb;

  localparam int CLK_HALF = 500;          // 1.0 GHz
  localparam int REG_HALF = 2500;         // 200 MHz
  localparam int RESET_CLK = 16;
  localparam int RESET_REG = 8;
  localparam int SETTLE = 6;              // synchronizer and hold stages, plus two
  localparam int ACK_LIMIT = 16;
  localparam int RUN_CLK = 400;

  logic clk = 0;
  logic clk_reg = 0;
  logic rst_n = 0;
  logic rst_reg_n = 0;

  logic [95:0]  s_smp_tdata = '0;
  logic         s_smp_tvalid = 0, s_smp_tlast = 0;
  wire          s_smp_tready;
  logic [127:0] s_side_tdata = '0;
  logic         s_side_tvalid = 0, s_side_tlast = 0;
  wire          s_side_tready;
  wire  [63:0]  m_dec_tdata;
  wire          m_dec_tvalid, m_dec_tlast;
  logic         m_dec_tready = 1;
  logic         reg_req = 0, reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 0, test_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ldpc_dec dut (.*);

  // CLOCKS
  // clk_reg starts a quarter period late so that its edges never meet those of clk.
  always #CLK_HALF clk = ~clk;
  initial begin
    #(REG_HALF / 2);
    forever #REG_HALF clk_reg = ~clk_reg;
  end

  // CHECKS
  // Messages are counted per port, so that a port that fails in every cycle does not hide
  // the others.
  localparam int PORTS = 8;
  int   port_errors [PORTS];
  int   checks = 0;
  logic core_live = 0;
  logic reg_live = 0;

  initial
    for (int port = 0; port < PORTS; port++)
      port_errors[port] = 0;

  function automatic string port_name(input int port);
    case (port)
      0: return "s_smp_tready";
      1: return "s_side_tready";
      2: return "m_dec_tvalid";
      3: return "m_dec_tlast";
      4: return "scan_out";
      5: return "reg_ack";
      6: return "reg_rdata";
      default: return "ID read";
    endcase
  endfunction

  task automatic fail(input int port, input string what);
    port_errors[port]++;
    if (port_errors[port] <= 3)
      $display("RESET FAIL %s: %s at %0t ps", port_name(port), what, $time);
  endtask

  task automatic known(input int port, input logic [31:0] value, input int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (width == 1)
          fail(port, $sformatf("%b", value[0]));
        else
          fail(port, $sformatf("%h", value));
        return;
      end
  endtask

  always @(negedge clk) if (core_live) begin
    known(0, s_smp_tready, 1);
    known(1, s_side_tready, 1);
    known(2, m_dec_tvalid, 1);
    known(3, m_dec_tlast, 1);
    checks++;
    if (scan_out !== 16'h0000)
      fail(4, $sformatf("%b, expected 0", scan_out));
  end

  always @(negedge clk_reg) if (reg_live)
    known(5, reg_ack, 1);

  // RESETS
  initial begin
    fork
      begin
        repeat (RESET_CLK) @(posedge clk);
        #(CLK_HALF / 2) rst_n = 1;
        repeat (SETTLE) @(posedge clk);
        core_live = 1;
      end
      begin
        repeat (RESET_REG) @(posedge clk_reg);
        #(REG_HALF / 2) rst_reg_n = 1;
        repeat (SETTLE) @(posedge clk_reg);
        reg_live = 1;
      end
    join
  end

  // ID READ
  int   waited;
  logic acknowledged = 0;

  initial begin
    wait (core_live && reg_live);
    @(posedge clk_reg);
    #(REG_HALF / 2);
    reg_addr = 16'h0000;
    reg_we = 0;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(REG_HALF / 2);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail(7, $sformatf("no reg_ack within %0d clk_reg cycles (reg_ack %b)", ACK_LIMIT, reg_ack));
    end else begin
      acknowledged = 1;
      known(6, reg_rdata, 32);
      checks++;
      if (reg_rdata[31:8] !== 24'h4C4401)
        fail(7, $sformatf("reg_rdata is %h, expected 4c4401xx", reg_rdata));
      else
        $display("RESET ID %h after %0d clk_reg cycles", reg_rdata, waited);
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(REG_HALF / 2);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail(7, $sformatf("reg_ack is %b %0d clk_reg cycles after reg_req falls", reg_ack, ACK_LIMIT));
  end

  // END OF RUN
  initial begin
    int errors;
    repeat (RUN_CLK) @(posedge clk);
    if (!acknowledged)
      fail(7, "not acknowledged");
    errors = 0;
    for (int port = 0; port < PORTS; port++) begin
      errors += port_errors[port];
      if (port_errors[port] != 0)
        $display("RESET FAIL %s: %0d failed checks", port_name(port), port_errors[port]);
    end
    if (checks == 0)
      $display("RESET FAIL no check ran");
    else if (errors == 0)
      $display("RESET PASS %0d checks", checks);
    else
      $display("RESET FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
