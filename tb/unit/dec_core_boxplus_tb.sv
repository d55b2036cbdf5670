// Exhaustive box-plus bench: every operand pair of both lane configurations, printed for the model.
module dec_core_boxplus_tb;

  logic       clk = 1'b0;
  logic [7:0] a8;
  logic [5:0] a6;
  logic [7:0] b8;
  logic [7:0] wide;
  logic [5:0] narrow;

  box_plus #(.A_WIDTH(8), .B_WIDTH(8), .Y_WIDTH(8)) u_wide (.clk(clk), .a(a8), .b(b8), .y(wide));
  box_plus #(.A_WIDTH(6), .B_WIDTH(8), .Y_WIDTH(6)) u_narrow (.clk(clk), .a(a6), .b(b8), .y(narrow));

  function automatic logic [7:0] magnitude(input int x);
    return {x < 0, 7'(x < 0 ? -x : x)};
  endfunction

  function automatic int value8(input logic [7:0] x);
    return x[7] ? -int'(x[6:0]) : int'(x[6:0]);
  endfunction

  function automatic int value6(input logic [5:0] x);
    return x[5] ? -int'(x[4:0]) : int'(x[4:0]);
  endfunction

  // a, b, a+b at 8 bits, and a+b at 6 bits when |a| is at most 31
  initial begin
    for (int i = -127; i <= 127; i++)
      for (int j = -127; j <= 127; j++) begin
        a8 = magnitude(i);
        a6 = {a8[7], a8[4:0]};
        b8 = magnitude(j);
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        $display("%0d %0d %0d %0d", i, j, value8(wide), value6(narrow));
      end
    $finish;
  end

endmodule
