// Register file in clk: control registers, status, frame latches and code-table access.
module reg_file #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  input  logic        frame_start,
  input  logic        busy,
  input  logic        status_taken,
  input  logic [3:0]  status_error,
  output logic        enable,
  output logic [8:0]  frame_iterations,
  output logic [15:0] frame_gain,
  output logic [11:0] frame_circulants,
  output logic        frame_dropped,
  output logic [15:0] frame_number,
  output logic        table_valid,
  output logic        table_write,
  output logic [10:0] table_index,
  output logic [11:0] table_wfields,
  input  logic        table_done,
  input  logic [11:0] table_rfields
);

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0001;
  localparam logic [15:0] ITERATIONS_ADDRESS = 16'h0002;
  localparam logic [15:0] GAIN_ADDRESS       = 16'h0003;
  localparam logic [15:0] CIRCULANTS_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0005;
  localparam logic [15:0] GAIN_RESET         = 16'h0e3e;   // 1.0 dB, sigma 228.2 LSB, K = 2^18

  logic [8:0]  iterations;
  logic [15:0] gain;
  logic [11:0] circulants;
  logic        table_dropped;
  logic        bad_write;
  logic [3:0]  last_error;
  logic        table_hit;
  logic        table_blocked;
  logic        table_wait;
  logic        drop;
  logic        bad_iterations;
  logic        register_write;
  logic [31:0] register_data;
  logic        frame_done;     // status beat accepted in the cycle before
  logic [3:0]  frame_error;

  // DECODE
  assign table_hit      = access_address[15] & (access_address[14:11] == 4'd0);
  assign table_blocked  = busy | frame_start;
  assign drop           = access_start & table_hit & table_blocked & access_write;
  assign register_write = access_start & access_write & ~table_hit;
  assign bad_iterations = (access_wdata == 32'd0) | (|access_wdata[31:9])
                        | (access_wdata[8:0] > 9'd500);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b0;
      iterations <= 9'd50;
      gain       <= GAIN_RESET;
      circulants <= 12'd1536;
    end else if (register_write) begin
      if (access_address == CONTROL_ADDRESS) begin
        enable <= access_wdata[0];
      end
      if (access_address == ITERATIONS_ADDRESS && !bad_iterations) begin
        iterations <= access_wdata[8:0];
      end
      if (access_address == GAIN_ADDRESS) begin
        gain <= access_wdata[15:0];
      end
      if (access_address == CIRCULANTS_ADDRESS) begin
        circulants <= access_wdata[11:0];
      end
    end
  end

  // STATUS
  // The acceptance of the status beat is registered first, because it depends on m_dec_tready.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= status_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (status_taken) begin
      frame_error <= status_error;
    end
  end

  // Clearing and setting in the same cycle leaves the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_dropped <= 1'b0;
      bad_write     <= 1'b0;
      last_error    <= 4'd0;
      frame_number  <= 16'd0;
    end else begin
      if (register_write && access_address == STATUS_ADDRESS && access_wdata[1]) begin
        table_dropped <= 1'b0;
      end
      if (drop) begin
        table_dropped <= 1'b1;
      end
      if (register_write && access_address == STATUS_ADDRESS && access_wdata[2]) begin
        bad_write <= 1'b0;
      end
      if (register_write && access_address == ITERATIONS_ADDRESS && bad_iterations) begin
        bad_write <= 1'b1;
      end
      if (frame_done) begin
        last_error   <= frame_error;
        frame_number <= frame_number + 16'd1;
      end
    end
  end

  // FRAME LATCHES
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_iterations <= 9'd50;
      frame_gain       <= GAIN_RESET;
      frame_circulants <= 12'd1536;
      frame_dropped    <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_iterations <= iterations;
        frame_gain       <= gain;
        frame_circulants <= circulants;
        frame_dropped    <= drop;
      end else if (drop) begin
        frame_dropped <= 1'b1;
      end
    end
  end

  // READ DATA
  // STATUS is one moment: last_error and frame_number load in the cycle after the acceptance
  // (frame_done), one cycle after busy falls, so BUSY reads 1 in that cycle beside the old code
  // and count, the moment before the acceptance.
  always_comb begin
    case (access_address)
      ID_ADDRESS:         register_data = {16'h4c44, 8'h01, 8'(LANES)};
      CONTROL_ADDRESS:    register_data = {31'd0, enable};
      ITERATIONS_ADDRESS: register_data = {23'd0, iterations};
      GAIN_ADDRESS:       register_data = {16'd0, gain};
      CIRCULANTS_ADDRESS: register_data = {20'd0, circulants};
      STATUS_ADDRESS:     register_data = {frame_number, 8'd0, last_error, 1'b0, bad_write,
                                       table_dropped, busy | frame_done};
      default:            register_data = 32'd0;
    endcase
  end

  // ACCESS
  // A table access that meets a busy frame, or the cycle in which a frame starts, is answered
  // here at once: a write is dropped and flagged, a read returns 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      table_valid <= 1'b0;
      table_wait  <= 1'b0;
    end else begin
      access_done <= (access_start & ~(table_hit & ~table_blocked)) | (table_wait & table_done);
      table_valid <= access_start & table_hit & ~table_blocked;
      if (access_start && table_hit && !table_blocked) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start && table_hit && !table_blocked) begin
      table_write   <= access_write;
      table_index   <= access_address[10:0];
      table_wfields <= access_wdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_rdata <= table_hit ? 32'd0 : register_data;
    end else if (table_wait && table_done && !table_write) begin
      access_rdata <= {20'd0, table_rfields};
    end
  end

endmodule
