// Degree-one store: two 256x256 macros, layer l at address l/2 of half l mod 2.
module deg1_mem #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // PORT ACCESS
  input  logic                 port_valid,
  input  logic                 port_write,
  input  logic [7:0]           port_address,
  input  logic [511:0]         port_wdata,
  output logic                 port_rvalid,
  output logic [511:0]         port_rdata,

  // DECODER READ
  input  logic                 decoder_read,
  input  logic [7:0]           decoder_address,
  output logic [12*LANES-1:0]  l1               // lane t: half 0 in 12t+5:12t, half 1 in 12t+11:12t+6
);

  // Only the LLR fields (bits 6t+5:6t) and syndrome bits (bit 192+t) of lanes
  // below LANES are kept. The other bits of a word are written and read as 0.
  localparam int USED = 7 * LANES;

  function automatic logic [255:0] unpack(input logic [USED-1:0] fields);
    logic [255:0] word;
    word = '0;
    word[6*LANES-1:0] = fields[6*LANES-1:0];
    word[192 +: LANES] = fields[USED-1 -: LANES];
    return word;
  endfunction

  // PORT INPUT REGISTERS
  logic            request_valid;
  logic            request_write;
  logic [7:0]      request_address;
  logic [USED-1:0] request_data [2];

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= port_valid;
    request_write <= port_write;
    request_address <= port_address;
    request_data[0] <= {port_wdata[192 +: LANES], port_wdata[6*LANES-1:0]};
    request_data[1] <= {port_wdata[448 +: LANES], port_wdata[256 +: 6*LANES]};
  end

  // MACROS
  logic         ce;
  logic         we;
  logic [7:0]   address;
  logic [255:0] read_data [2];

  assign ce = request_valid | decoder_read;
  assign we = request_valid & request_write;
  assign address = request_valid ? request_address : decoder_address;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [255:0] write_data;
    logic [255:0] half_data;

    assign write_data = unpack(request_data[h]);
    assign read_data[h] = half_data;

    fakeram7_256x256 u_ram (
      .rd_out  (half_data),
      .addr_in (address),
      .we_in   (we),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

  // READ REGISTERS
  logic            read_pending;
  logic            port_pending;
  logic            rvalid;
  logic            read_clk;
  logic [USED-1:0] read_fields [2];

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      port_pending <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
      port_pending <= request_valid & ~request_write;
      rvalid <= port_pending;
    end
  end

  always_ff @(posedge read_clk) begin
    read_fields[0] <= {read_data[0][192 +: LANES], read_data[0][6*LANES-1:0]};
    read_fields[1] <= {read_data[1][192 +: LANES], read_data[1][6*LANES-1:0]};
  end

  assign port_rvalid = rvalid;
  assign port_rdata = {unpack(read_fields[1]), unpack(read_fields[0])};

  for (genvar t = 0; t < LANES; t++) begin : g_l1
    assign l1[12*t +: 6] = read_fields[0][6*t +: 6];
    assign l1[12*t + 6 +: 6] = read_fields[1][6*t +: 6];
  end

endmodule
