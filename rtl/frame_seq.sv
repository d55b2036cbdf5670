// Frame sequencer: phases, busy flag and the vector slots of the load phase.
module frame_seq #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic s_smp_tvalid,
  input  logic s_side_tvalid,
  input  logic frame_start,
  input  logic syndrome_done,
  input  logic decode_start,
  input  logic status_taken,
  input  logic framing_error,
  output logic phase_idle,
  output logic phase_syndrome,
  output logic phase_load,
  output logic phase_decode,
  output logic load_start,
  output logic vector_open,
  output logic vector_ready,      // next value of the vector ready flop
  output logic vector_take,
  output logic vector_last,
  output logic vector_core,
  output logic oct_start,
  output logic framing
);

  localparam int VECTORS      = 64 * LANES;
  localparam int CORE_VECTORS = 8 * LANES;
  localparam int COUNT_BITS   = $clog2(VECTORS + 1);

  typedef enum logic [1:0] {
    IDLE,
    SYNDROME,
    LOAD,
    DECODE
  } phase_t;

  phase_t                phase;
  logic [COUNT_BITS-1:0] vectors;
  logic                  slot_run;
  logic [3:0]            slot;
  logic                  slot_free;
  logic                  vectors_left;
  logic                  ready_q;

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:     if (frame_start)   phase <= SYNDROME;
        SYNDROME: if (syndrome_done) phase <= LOAD;
        LOAD:     if (decode_start)  phase <= DECODE;
        DECODE:   if (status_taken)  phase <= IDLE;
        default:  phase <= IDLE;
      endcase
    end
  end

  assign phase_idle     = phase == IDLE;
  assign phase_syndrome = phase == SYNDROME;
  assign phase_load     = phase == LOAD;
  assign phase_decode   = phase == DECODE;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
    end else begin
      load_start <= phase_syndrome & syndrome_done;
    end
  end

  // VECTOR SLOTS
  // Both ready outputs follow vector_ready one cycle later, which is set when both tvalid inputs
  // are high. A stream master keeps tvalid high until its beat moves, so the two beats always
  // move together, and the ready outputs do not wait on the tvalid inputs of the same cycle.
  // A vector is taken at most once in 16 cycles. The slot counter also marks the cycle in which
  // the octonion unit copies the captured vector, 16 cycles after the take.
  assign slot_free    = ~vector_take & (~slot_run | (slot >= 4'd14));
  assign vectors_left = (vectors != COUNT_BITS'(VECTORS)) & ~(vector_take & vector_last);
  assign vector_open  = ready_q;
  assign vector_take  = vector_open;
  assign vector_last  = vectors == COUNT_BITS'(VECTORS - 1);

  assign vector_ready = phase_load & slot_free & vectors_left & s_smp_tvalid & s_side_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= vector_ready;
    end
  end

  // Registered, since it enables the 193 flops of the working copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      oct_start <= 1'b0;
    end else begin
      oct_start <= slot_run & (slot == 4'd14);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_run <= 1'b0;
      slot     <= 4'd0;
    end else if (vector_take) begin
      slot_run <= 1'b1;
      slot     <= 4'd0;
    end else if (slot_run) begin
      slot_run <= slot != 4'd15;
      slot     <= slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      vectors <= '0;
    end else if (vector_take) begin
      vectors <= vectors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_take) begin
      vector_core <= vectors < COUNT_BITS'(CORE_VECTORS);
    end
  end

  // FRAMING FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      framing <= 1'b0;
    end else if (frame_start) begin
      framing <= framing_error;
    end else if (framing_error) begin
      framing <= 1'b1;
    end
  end

endmodule
