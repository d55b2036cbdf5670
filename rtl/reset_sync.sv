// Reset synchronizer with asynchronous assertion and two timed stages after it.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic stage_n,   // low at once while arst_n is low
  output logic rst        // synchronous reset, active high
);

  logic [1:0] sync_n;
  logic [1:0] hold;

  // ASYNCHRONOUS STAGE
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  assign stage_n = test_mode ? arst_n : sync_n[1];

  // TIMED STAGE
  // Two plain flops follow the synchronizer, so that assertion and release both reach the
  // synchronous-reset logic and the clock-gate enables through timed paths.
  always_ff @(posedge clk) begin
    hold <= {hold[0], ~stage_n};
  end

  assign rst = hold[1];

endmodule
