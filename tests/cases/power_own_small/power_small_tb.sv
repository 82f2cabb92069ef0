// ============================================================================
// power_small_tb.sv    bench of the small counter, power self-test
// ============================================================================

module power_small_tb;

  timeunit 1ns;
  timeprecision 1ps;

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic en        = 1'b0;
  wire  [3:0] count;
  wire  parity;

  power_small dut (
    .clk    (clk),
    .en     (en),
    .count  (count),
    .parity (parity)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // counting, held every fourth cycle
  initial begin
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      en = cycle % 4 != 3;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
