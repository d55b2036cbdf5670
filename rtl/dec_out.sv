// Output packer: decision columns into 64-bit beats, then the status beat.
module dec_out #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stage_n,
  input  logic             column_valid,
  input  logic [LANES-1:0] column_bits,
  output logic             column_ready,
  input  logic [3:0]       error_code,
  input  logic [8:0]       error_layer,
  input  logic [8:0]       iterations_done,
  input  logic             framing,
  input  logic             table_dropped,
  input  logic [15:0]      frame_number,
  output logic [63:0]      m_dec_tdata,
  output logic             m_dec_tvalid,
  input  logic             m_dec_tready,
  output logic             m_dec_tlast,
  output logic             status_taken
);

  function automatic int gcd(input int a, input int b);
    int x;
    int y;
    int t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return x;
  endfunction

  // Fill levels count units of STEP bits, as in the syndrome gearbox.
  localparam int STEP        = gcd(LANES, 64);
  localparam int COLUMN_UNITS = LANES / STEP;
  localparam int BEAT_UNITS  = 64 / STEP;
  localparam int DEPTH_UNITS = BEAT_UNITS + COLUMN_UNITS - 1;
  localparam int DEPTH       = DEPTH_UNITS * STEP;
  localparam int LEVEL_BITS  = $clog2(DEPTH_UNITS + 1);
  localparam int BEAT_BITS   = $clog2(LANES + 1);

  logic [DEPTH-1:0]      buffer;
  logic [LEVEL_BITS-1:0] level;
  logic [6:0]            columns;        // columns taken in this frame
  logic [BEAT_BITS-1:0]  beats;          // decision beats loaded in this frame
  logic                  status_sent;
  logic                  push_beat;
  logic                  push_status;
  logic                  push;
  logic                  pop;
  logic [63:0]           push_data;
  logic [63:0]           entry_data [2];
  logic [1:0]            entry_last;
  logic [1:0]            held;           // entries in the output FIFO, 0 to 2
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  column_take;
  logic [LEVEL_BITS-1:0] remaining;
  logic [DEPTH-1:0]      shifted;
  logic [DEPTH-1:0]      placed;
  logic [DEPTH-1:0]      mask;
  logic [63:0]           status_word;

  // GEARBOX
  assign column_ready = (level < LEVEL_BITS'(BEAT_UNITS)) & (columns != 7'd64);
  assign column_take  = column_valid & column_ready;
  assign push_beat    = (held != 2'd2) & (level >= LEVEL_BITS'(BEAT_UNITS));
  assign remaining    = push_beat ? level - LEVEL_BITS'(BEAT_UNITS) : level;
  assign shifted      = push_beat ? DEPTH'({64'd0, buffer} >> 64) : buffer;
  assign placed       = DEPTH'(column_bits) << (STEP * remaining);
  assign mask         = {DEPTH{1'b1}} << (STEP * remaining);

  always_ff @(posedge clk) begin
    if (column_take) begin
      buffer <= (shifted & ~mask) | placed;
    end else begin
      buffer <= shifted;
    end
  end

  // STATUS WORD
  assign status_word = {frame_number, 7'd0, error_layer, 7'd0, iterations_done, 10'd0,
                        table_dropped, framing, error_code};
  assign push_status = (held != 2'd2) & ~status_sent & (beats == BEAT_BITS'(LANES));
  assign push        = push_beat | push_status;
  assign push_data   = status_sent | (beats != BEAT_BITS'(LANES)) ? buffer[63:0] : status_word;

  // OUTPUT FIFO
  // Two entries, pushed while not full. m_dec_tready only moves the read pointer and the count,
  // and the port data come from a two-way select on that pointer. The free entry at the write
  // pointer is written in every cycle and only counts once the pointer moves, so its enable
  // does not wait for the push decision.
  assign pop          = (held != 2'd0) & m_dec_tready;
  assign m_dec_tdata  = entry_data[read_pointer];
  assign m_dec_tlast  = entry_last[read_pointer];
  assign m_dec_tvalid = (held != 2'd0) & stage_n;
  assign status_taken = pop & m_dec_tlast;

  always_ff @(posedge clk) begin
    if (held != 2'd2) begin
      entry_data[write_pointer] <= push_data;
      entry_last[write_pointer] <= push_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || status_taken) begin
      level         <= '0;
      columns       <= 7'd0;
      beats         <= '0;
      status_sent   <= 1'b0;
      held          <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      level <= remaining + (column_take ? LEVEL_BITS'(COLUMN_UNITS) : '0);
      if (column_take) begin
        columns <= columns + 7'd1;
      end
      if (push_beat) begin
        beats <= beats + 1'b1;
      end
      if (push_status) begin
        status_sent <= 1'b1;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      held <= held + 2'(push) - 2'(pop);
    end
  end

endmodule
