// Sequential cell models of a netlist run, checked against their Liberty functions.
`timescale 1ns/1ps

module cells_tb;

  logic clk = 0;
  logic d, se, si, resetn, setn, ena;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  task automatic fail(input string model, input string what);
    errors++;
    if (errors <= 20)
      $display("CELLS FAIL %s: %s at %0t", model, what, $time);
  endtask

  // CELL CHECKERS
  // Each macro places one cell on the shared stimulus and compares it after every edge.
  `define CHECK_SDFH(model) \
    wire model``_qn; \
    model u_``model (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(model``_qn)); \
    logic model``_expected; \
    always @(posedge clk) begin \
      model``_expected = ~(se ? si : d); \
      #1 checks++; \
      if (model``_qn !== model``_expected) fail(`"model`", $sformatf("QN %b, expected %b (D %b SE %b SI %b)", model``_qn, model``_expected, d, se, si)); \
    end

  `define CHECK_DFFHQN(model) \
    wire model``_qn; \
    model u_``model (.CLK(clk), .D(d), .QN(model``_qn)); \
    logic model``_expected; \
    always @(posedge clk) begin \
      model``_expected = ~d; \
      #1 checks++; \
      if (model``_qn !== model``_expected) fail(`"model`", $sformatf("QN %b, expected %b", model``_qn, model``_expected)); \
    end

  // RESETN low forces Q to 0 (QN 1) and SETN low forces Q to 1, both without a clock edge.
  // SETN wins when both are low, as in the Liberty (clear_preset_var1 L), but the stimulus
  // keeps the two apart.
  `define CHECK_DFFASRHQN(model) \
    wire model``_qn; \
    logic model``_q; \
    model u_``model (.CLK(clk), .D(d), .RESETN(resetn), .SETN(setn), .QN(model``_qn)); \
    always @(posedge clk or negedge resetn or negedge setn) \
      if (!setn) model``_q <= 1; \
      else if (!resetn) model``_q <= 0; \
      else model``_q <= d; \
    always @(clk or resetn or setn) begin \
      #0.25 checks++; \
      if (model``_qn !== ~model``_q) fail(`"model`", $sformatf("QN %b, expected %b (RESETN %b SETN %b)", model``_qn, ~model``_q, resetn, setn)); \
    end

  // The gate opens for a whole high phase when ENA or SE was high at its rising edge.
  `define CHECK_ICG(model) \
    wire model``_gclk; \
    logic model``_open; \
    model u_``model (.CLK(clk), .ENA(ena), .SE(se), .GCLK(model``_gclk)); \
    always @(posedge clk) model``_open = ena | se; \
    always @(clk or ena or se) begin \
      #0.25 checks++; \
      if (model``_gclk !== (clk & model``_open)) fail(`"model`", $sformatf("GCLK %b with CLK %b, open %b", model``_gclk, clk, model``_open)); \
    end

  `include "cells_list.svh"

  // STIMULUS
  // Inputs change on the falling edge, ENA also mid-way through the high phase to show
  // that the gate holds its state there.
  initial begin
    d = 0; se = 0; si = 0; ena = 0; resetn = 0; setn = 1;
    @(negedge clk);
    resetn = 1;
    repeat (400) begin
      @(negedge clk);
      {d, se, si, ena} = $urandom;
      #0.5 resetn = ($urandom % 8) != 0;
      #1.5 resetn = 1;
      #0.5 setn = ($urandom % 8) != 0;
      #1.5 setn = 1;
    end
    repeat (40) begin
      @(posedge clk);
      #2 ena = ~ena;
    end
    #20;
    if (checks == 0)
      $display("CELLS FAIL no cell was checked");
    else if (errors == 0)
      $display("CELLS PASS %0d checks", checks);
    else
      $display("CELLS FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
