// Side stream input: syndrome gearbox into degree-one words and coefficient capture.
module side_in #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stage_n,
  input  logic                 enable,
  input  logic                 phase_idle,
  input  logic                 phase_syndrome,
  input  logic [127:0]         s_side_tdata,
  input  logic                 s_side_tvalid,
  output logic                 s_side_tready,
  input  logic                 s_side_tlast,
  input  logic                 vector_ready,
  input  logic                 vector_open,
  input  logic                 vector_take,
  input  logic                 vector_last,
  output logic                 frame_start,
  output logic                 syndrome_valid,
  output logic [2*LANES-1:0]   syndrome_bits,
  output logic                 syndrome_done,
  output logic [95:0]          coefficients,
  output logic                 framing_error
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

  // Fill levels are kept in units of STEP bits, the largest unit that divides both a beat and
  // a word, so that the insertion shifter only has the offsets that can occur.
  localparam int WORD        = 2 * LANES;
  localparam int STEP        = gcd(128, WORD);
  localparam int WORD_UNITS  = WORD / STEP;
  localparam int BEAT_UNITS  = 128 / STEP;
  localparam int DEPTH_UNITS = BEAT_UNITS + WORD_UNITS - 1;
  localparam int DEPTH       = DEPTH_UNITS * STEP;
  localparam int LEVEL_BITS  = $clog2(DEPTH_UNITS + WORD_UNITS + 1);
  localparam int BEATS       = 7 * LANES / 2;
  localparam int BEAT_BITS   = $clog2(BEATS + 1);

  logic [DEPTH-1:0]      buffer;
  logic [127:0]          beat;            // port register
  logic                  pending;         // beat holds a syndrome beat not yet in the buffer
  logic [LEVEL_BITS-1:0] level;
  logic [BEAT_BITS-1:0]  beats;
  logic                  ready_q;
  logic                  ready_next;
  logic                  port_ready;      // drives the port only
  logic                  room;
  logic                  syndrome_open;
  logic                  syndrome_take;
  logic                  capture;
  logic [LEVEL_BITS-1:0] remaining;
  logic [LEVEL_BITS-1:0] level_next;
  logic [BEAT_BITS-1:0]  beats_next;
  logic                  last_beat;
  logic [DEPTH-1:0]      shifted;
  logic [DEPTH-1:0]      placed;
  logic [DEPTH-1:0]      mask;

  // HANDSHAKE
  // The syndrome ready output is set only after tvalid was seen high, so in every cycle in
  // which it is high a beat moves, and the port register can be written on the ready flops
  // alone. A beat is never taken in two cycles in a row, which costs nothing because a beat
  // holds more than two words.
  assign syndrome_open = ready_q;
  // The port tvalid is left out of the take: the ready flop is set only after tvalid was seen
  // high, and an AXI4-Stream master holds tvalid until its beat moves. So the port reaches
  // only flops next to the pins.
  assign syndrome_take = syndrome_open;
  assign s_side_tready = stage_n & port_ready;
  assign frame_start   = syndrome_take & phase_idle;
  assign capture       = syndrome_open | vector_open;

  always_ff @(posedge clk) begin
    if (capture) begin
      beat <= s_side_tdata;
    end
  end

  // GEARBOX
  // One word leaves in every cycle in which a whole word is held. The beat taken in the cycle
  // before enters at the fill level left after that word, so the port data reach only the port
  // register and not the insertion shifter.
  assign syndrome_valid = level >= LEVEL_BITS'(WORD_UNITS);
  assign syndrome_bits  = buffer[WORD-1:0];
  assign remaining      = syndrome_valid ? level - LEVEL_BITS'(WORD_UNITS) : level;
  assign shifted        = syndrome_valid ? buffer >> WORD : buffer;
  assign placed         = DEPTH'(beat) << (STEP * remaining);
  assign mask           = {DEPTH{1'b1}} << (STEP * remaining);
  assign level_next     = remaining + (pending ? LEVEL_BITS'(BEAT_UNITS) : '0);
  assign beats_next     = (phase_idle ? '0 : beats) + BEAT_BITS'(syndrome_take);

  always_ff @(posedge clk) begin
    if (pending) begin
      buffer <= (shifted & ~mask) | placed;
    end else begin
      buffer <= shifted;
    end
  end

  // A beat taken next cycle enters the buffer the cycle after, at a level below one word only if
  // the level after this cycle is below three words. The ready flop is only set in a cycle
  // without a take, so the check leaves the take out.
  assign room = (level_next < LEVEL_BITS'(3 * WORD_UNITS)) & (beats < BEAT_BITS'(BEATS));

  assign ready_next = s_side_tvalid & ~syndrome_take
                    & ((phase_idle & enable) | (phase_syndrome & room));

  // The port has a flop of its own, because the internal ready flops drive the capture enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      level      <= '0;
      beats      <= '0;
      pending    <= 1'b0;
      ready_q    <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      level      <= level_next;
      beats      <= beats_next;
      pending    <= syndrome_take;
      ready_q    <= ready_next;
      port_ready <= ready_next | vector_ready;
    end
  end

  assign syndrome_done = phase_syndrome & (beats == BEAT_BITS'(BEATS)) & ~pending & (level == '0);
  assign coefficients  = beat[95:0];

  // FRAMING
  assign last_beat     = ~phase_idle & (beats == BEAT_BITS'(BEATS - 1));
  always_ff @(posedge clk) begin
    framing_error <= (syndrome_take & (s_side_tlast != last_beat))
                   | (vector_take & (s_side_tlast != vector_last));
  end

endmodule
