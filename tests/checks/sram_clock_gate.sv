// ============================================================================
// sram_clock_gate.sv    SRAM clock edges against the wrapper's enable
// ============================================================================

package srs_sram_clock_pkg;

  int list_checks = 0;
  int gain_checks = 0;

endpackage

// ============================================================================
// One SRAM macro
// ============================================================================
// The wrapper's gate latches ce_in | scan_en while clk is low, so the macro
// may be clocked only at a rising edge of clk before which ce_in or scan_en
// was high. A missing edge is left to the bench, which sees the lost access.
// Judging it here would also fail a ce_in held high on idle cycles, which
// costs nothing while the clock is gated.
module srs_sram_clock_check #(parameter string MACRO = "") (
  input logic clk,
  input logic scan_en,
  input logic macro_clk,
  input logic ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 5;

  bit      armed    = 1'b0;
  realtime clk_rise = 0.0;
  longint  cycles   = 0;
  longint  accesses = 0;
  longint  edges    = 0;
  int      faults   = 0;
  string   where;

  initial begin
    where = $sformatf("%m");
    if (MACRO == "fakeram7_64x256") srs_sram_clock_pkg::list_checks++;
    if (MACRO == "fakeram_256x64")  srs_sram_clock_pkg::gain_checks++;
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("BENCH FAIL %s %s at %0.1f ns: %s", where, MACRO, $realtime, text);
      $error("SRAM clock gate");
    end
  endfunction

  // Cycle of the ungated clock
  always @(posedge clk) begin
    clk_rise = $realtime;
    if (armed) begin
      cycles++;
      if (ce_in === 1'b1) accesses++;
    end
  end

  // Edge at the macro
  always @(posedge macro_clk) begin
    if (armed) begin
      edges++;
      if ($realtime != clk_rise) begin
        fault("edge away from a rising edge of clk");
      end else if (ce_in !== 1'b1 && scan_en !== 1'b1) begin
        fault("edge on an idle cycle, with ce_in and scan_en low");
      end
    end
  end

  // Checking starts at the first falling edge, so that the latch's value at
  // the start of a run, random in some runs, is never judged.
  always @(negedge clk) armed = 1'b1;

  final begin
    if ($test$plusargs("sram_clock_summary") || faults > 0) begin
      $display("SRAM CLOCK %m %s cycles %0d accesses %0d edges %0d faults %0d",
               MACRO, cycles, accesses, edges, faults);
    end
  end

endmodule

// ============================================================================
// Presence
// ============================================================================
// A bind that matches no instance would pass every run unseen, so the bench
// top fails at once unless both macro models carry a check.
module srs_sram_clock_present;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    #0.001;
    if (srs_sram_clock_pkg::list_checks == 0 || srs_sram_clock_pkg::gain_checks == 0) begin
      $display("BENCH FAIL SRAM clock checks bound: %0d list, %0d gain",
               srs_sram_clock_pkg::list_checks, srs_sram_clock_pkg::gain_checks);
      $error("SRAM clock check not bound");
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind fakeram7_64x256 srs_sram_clock_check #("fakeram7_64x256") u_clock_check (
  .clk       ($root.edinal_srs_tb.clk),
  .scan_en   ($root.edinal_srs_tb.scan_en),
  .macro_clk (clk),
  .ce_in     (ce_in)
);

bind fakeram_256x64 srs_sram_clock_check #("fakeram_256x64") u_clock_check (
  .clk       ($root.edinal_srs_tb.clk),
  .scan_en   ($root.edinal_srs_tb.scan_en),
  .macro_clk (clk),
  .ce_in     (ce_in)
);

bind edinal_srs_tb srs_sram_clock_present u_sram_clock_present ();
