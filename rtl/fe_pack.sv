// Packs LLRs into posterior words and degree-one words, and writes the syndrome words.
module fe_pack #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 phase_load,
  input  logic                 load_start,
  input  logic                 syndrome_valid,
  input  logic [2*LANES-1:0]   syndrome_bits,
  input  logic                 llr_valid,
  input  logic                 llr_core,
  input  logic signed [7:0]    llr,
  output logic                 post_load_valid,
  output logic [5:0]           post_load_column,
  output logic [8*LANES-1:0]   post_load_data,
  output logic                 deg1_valid,
  output logic                 deg1_write,
  output logic [7:0]           deg1_address,
  output logic [511:0]         deg1_wdata,
  input  logic                 deg1_rvalid,
  input  logic [511:0]         deg1_rdata,
  output logic                 decode_start
);

  localparam int WORD      = 2 * LANES;
  localparam int WORDS     = 224;
  localparam int FILL_BITS = $clog2(WORD);

  logic [7:0]           fields [WORD];   // LLR shift register, newest at the top
  logic [FILL_BITS-1:0] fill;
  logic                 word_end;
  logic                 load_write;
  logic                 read_pending;
  logic                 read_issue;
  logic [WORD-1:0]      signs;           // syndrome bits of the word being filled
  logic [7:0]           address;
  logic [511:0]         syndrome_word;
  logic [511:0]         llr_word;

  // SHIFT REGISTER
  // Core LLRs fill the upper LANES fields and degree-one LLRs all 2 LANES fields. Pushes come
  // at most every other cycle, so a finished word is still in place in the cycle after it.
  always_ff @(posedge clk) begin
    if (llr_valid) begin
      fields[WORD-1] <= llr;
      for (int i = 0; i < WORD - 1; i++) begin
        fields[i] <= fields[i+1];
      end
    end
  end

  assign word_end = llr_valid & (fill == (llr_core ? FILL_BITS'(LANES - 1) : FILL_BITS'(WORD - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (word_end) begin
      fill <= '0;
    end else if (llr_valid) begin
      fill <= fill + 1'b1;
    end
  end

  // POSTERIOR WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      post_load_valid  <= 1'b0;
      post_load_column <= 6'd0;
    end else begin
      post_load_valid <= word_end & llr_core;
      if (post_load_valid) begin
        post_load_column <= post_load_column + 6'd1;
      end
    end
  end

  for (genvar t = 0; t < LANES; t++) begin : g_post
    assign post_load_data[8*t +: 8] = fields[LANES + t];
  end

  // DEGREE-ONE ACCESSES
  // Each degree-one word is read once for its syndrome bits before its LLRs are written, and
  // the address counter wraps after the syndrome writes and again after the load writes.
  assign read_issue = phase_load & read_pending & ~load_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_write   <= 1'b0;
      read_pending <= 1'b0;
      decode_start <= 1'b0;
      address      <= 8'd0;
    end else begin
      load_write   <= word_end & ~llr_core;
      decode_start <= load_write & (address == 8'(WORDS - 1));
      if (load_start || (load_write && address != 8'(WORDS - 1))) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      if (syndrome_valid || load_write) begin
        address <= (address == 8'(WORDS - 1)) ? 8'd0 : address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load && deg1_rvalid) begin
      for (int p = 0; p < WORD; p++) begin
        signs[p] <= deg1_rdata[256*(p/LANES) + 192 + p%LANES];
      end
    end
  end

  // WORD LAYOUT
  // Half h holds layer 2a+h: LLR of lane t in bits 6t+5:6t, syndrome bit in bit 192+t.
  always_comb begin
    syndrome_word = '0;
    llr_word      = '0;
    for (int p = 0; p < WORD; p++) begin
      syndrome_word[256*(p/LANES) + 192 + p%LANES] = syndrome_bits[p];
      llr_word[256*(p/LANES) + 192 + p%LANES]      = signs[p];
      llr_word[256*(p/LANES) + 6*(p%LANES) +: 6]   = signs[p] ? 6'(-fields[p]) : fields[p][5:0];
    end
  end

  assign deg1_valid   = syndrome_valid | load_write | read_issue;
  assign deg1_write   = syndrome_valid | load_write;
  assign deg1_address = address;
  assign deg1_wdata   = load_write ? llr_word : syndrome_word;

endmodule
