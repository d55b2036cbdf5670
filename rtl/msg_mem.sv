// Message store: five 2048x39 macros, bit t of macro m holding bit m of lane t's message.
module msg_mem #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // MACRO PORT
  input  logic                 ce,
  input  logic                 we,
  input  logic [10:0]          address,

  // READ
  input  logic                 read_load,       // clock-gate enable, cycle after a read
  output logic [5*LANES-1:0]   read_messages,   // lane t in bits 5t+4:5t
  output logic [11:0]          read_fields,     // {end mark, shift, column}

  // WRITE
  // The write registers load every cycle and are written at the next edge with we.
  input  logic [5*LANES-1:0]   write_messages,
  input  logic [11:0]          write_fields
);

  logic [38:0] read_data  [5];
  logic [38:0] write_data [5];
  logic [4:0]  lane_write [LANES];
  logic        read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // PER-LANE REGISTERS
  // Both registers of lane t sit in the lane's band beside the macro pins of bit t.
  for (genvar t = 0; t < LANES; t++) begin : g_lane
    logic [4:0] read_message;
    logic [4:0] write_message;

    always_ff @(posedge read_clk)
      read_message <= {read_data[4][t], read_data[3][t], read_data[2][t], read_data[1][t], read_data[0][t]};

    always_ff @(posedge clk)
      write_message <= write_messages[5*t +: 5];

    assign read_messages[5*t +: 5] = read_message;
    assign lane_write[t] = write_message;
  end

  // TABLE FIELDS
  logic [11:0] field_register;
  logic [11:0] write_field_register;

  always_ff @(posedge read_clk)
    field_register <= {read_data[2][32], read_data[1][36:32], read_data[0][37:32]};

  always_ff @(posedge clk)
    write_field_register <= write_fields;

  assign read_fields = field_register;

  // MACROS
  for (genvar m = 0; m < 5; m++) begin : g_macro
    logic [38:0] macro_read;
    logic [38:0] macro_write;

    assign read_data[m] = macro_read;
    assign macro_write = write_data[m];

    for (genvar t = 0; t < 32; t++) begin : g_bit
      if (t < LANES) begin : g_used
        assign write_data[m][t] = lane_write[t][m];
      end else begin : g_unused
        assign write_data[m][t] = 1'b0;
      end
    end

    if (m == 0) begin : g_column
      assign write_data[m][38:32] = {1'b0, write_field_register[5:0]};
    end else if (m == 1) begin : g_shift
      assign write_data[m][38:32] = {2'b0, write_field_register[10:6]};
    end else if (m == 2) begin : g_mark
      assign write_data[m][38:32] = {6'b0, write_field_register[11]};
    end else begin : g_none
      assign write_data[m][38:32] = 7'b0;
    end

    fakeram7_2048x39 u_ram (
      .rd_out  (macro_read),
      .addr_in (address),
      .we_in   (we),
      .wd_in   (macro_write),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
