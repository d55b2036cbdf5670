// Register port: clk_reg capture and acknowledge, request and acknowledge synchronizers.
module reg_port (
  input  logic        clk,
  input  logic        rst,               // core reset in clk
  input  logic        rst_port,          // port reset in clk
  input  logic        clk_reg,
  input  logic        rst_reg,           // port reset in clk_reg
  input  logic        rst_reg_core,      // core reset in clk_reg
  input  logic        stage_reg_n,       // asynchronous stages in clk_reg
  input  logic        stage_core_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic req_q;
  logic ack_q;
  logic ack_sync;
  logic req_sync;
  logic pending;
  logic acked;

  // CLK_REG CAPTURE
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Address, flag and data are held by the master while the request is high, and cross into
  // clk as qualified data under a maximum-delay constraint.
  always_ff @(posedge clk_reg) begin
    if (reg_req) begin
      access_write   <= reg_we;
      access_address <= reg_addr;
      access_wdata   <= reg_wdata;
    end
  end

  // CLK SIDE
  sync_2ff u_req_sync (
    .clk (clk),
    .rst (rst | rst_port),
    .d   (req_q),
    .q   (req_sync)
  );

  assign access_start = req_sync & ~acked & ~pending & ~rst_port;

  // An access in flight always finishes, even when the port reset arrives meanwhile, so that
  // the table port of the decoder never sees a request cut in half.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (access_start) begin
      pending <= 1'b1;
    end else if (access_done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      acked <= 1'b0;
    end else if (pending && access_done) begin
      acked <= 1'b1;
    end else if (!req_sync) begin
      acked <= 1'b0;
    end
  end

  // CLK_REG ACKNOWLEDGE
  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .rst (rst_reg | rst_reg_core),
    .d   (acked),
    .q   (ack_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg || rst_reg_core) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg_core) begin
      reg_rdata <= '0;
    end else if (ack_sync && !ack_q) begin
      reg_rdata <= access_rdata;
    end
  end

  assign reg_ack = ack_q & stage_reg_n & stage_core_n;

endmodule
