// Register port: a new access starts only after the previous one is done.
module reg_port_contract (
  input logic        clk,
  input logic        rst,
  input logic        rst_port,
  input logic        clk_reg,
  input logic        rst_reg,
  input logic        rst_reg_core,
  input logic        stage_reg_n,
  input logic        stage_core_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        access_done,
  input logic [31:0] access_rdata
);

  logic access_start;
  logic access_pending;
  logic first = 1'b1;

  reg_port u_reg_port (
    .clk, .rst, .rst_port, .clk_reg, .rst_reg, .rst_reg_core, .stage_reg_n, .stage_core_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .access_done, .access_rdata,
    .reg_ack (), .reg_rdata (), .access_start (access_start), .access_write (),
    .access_address (), .access_wdata ()
  );

  always @(posedge clk) begin
    first <= 1'b0;
    if (rst)
      access_pending <= 1'b0;
    else if (access_start)
      access_pending <= 1'b1;
    else if (access_done)
      access_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (first) assume (rst);
    else assert (!access_start || !access_pending);
  end

endmodule
