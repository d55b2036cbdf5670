// Posterior store: two 64x256 banks by column parity, write register, bank mux and bypass.
module post_mem #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // WRITE REGISTER
  input  logic                 write_load,     // clock-gate enable
  input  logic                 take_port,      // one-hot with take_lanes
  input  logic                 take_lanes,
  input  logic [8*LANES-1:0]   port_word,
  input  logic [8*LANES-1:0]   lane_word,

  // BANK PORTS
  input  logic [1:0]           ce,
  input  logic [1:0]           we,
  input  logic [5:0]           address_0,
  input  logic [5:0]           address_1,

  // READ WORD
  input  logic [2:0]           word_select,    // registered, one-hot: bank 0, bank 1, write register
  output logic [8*LANES-1:0]   word
);

  // WRITE REGISTER
  logic               write_clk;
  logic [8*LANES-1:0] write_word;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk)
    write_word <= (port_word & {8*LANES{take_port}}) | (lane_word & {8*LANES{take_lanes}});

  // BANKS
  logic [255:0] read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [255:0] write_data;
    logic [255:0] bank_data;
    logic [5:0]   bank_address;
    logic         bank_ce;
    logic         bank_we;

    assign bank_address = (b == 0) ? address_0 : address_1;
    assign bank_ce = ce[b];
    assign bank_we = we[b];
    assign read_data[b] = bank_data;

    if (LANES < 32) begin : g_pad
      assign write_data = {{(256 - 8*LANES){1'b0}}, write_word};
    end else begin : g_full
      assign write_data = write_word;
    end

    fakeram7_64x256 u_ram (
      .rd_out  (bank_data),
      .addr_in (bank_address),
      .we_in   (bank_we),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (bank_ce)
    );
  end

  // BANK MUX AND WORD REGISTER
  // Loaded every cycle, since the read data exists only in the cycle after the read.
  logic [8*LANES-1:0] word_register;

  always_ff @(posedge clk)
    word_register <= (read_data[0][8*LANES-1:0] & {8*LANES{word_select[0]}})
                     | (read_data[1][8*LANES-1:0] & {8*LANES{word_select[1]}})
                     | (write_word & {8*LANES{word_select[2]}});

  assign word = word_register;

endmodule
