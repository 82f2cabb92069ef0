// ============================================================================
// access_monitor.sv    accesses per cycle of each SRAM macro in a bench run
// ============================================================================
// Bound by module name to both SRAM models. Build it with the bench's own
// files (tb/files.f) and this file added last, in the simulator's binary
// mode with timing, and run the bench with its usual plusargs.
// At each rising edge of the macro's clock it counts the edge, and whether
// ce_in and we_in were high before it: the values that the macro samples.
// The window is the whole run, as the sign-off power run takes it when its
// configuration names none; +access_from_ns and +access_to_ns narrow it.
// At the end each instance prints one line:
//
//   ACCESS <instance> <macro> cycles <n> ce <n> we <n>
//
// It reads only; the bench and the design run as they would without it.

module srs_access_monitor #(parameter string MACRO = "") (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  real    from_ns = 0.0;
  real    to_ns   = 1.0e18;
  longint cycles  = 0;
  longint ce      = 0;
  longint we      = 0;

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("access_to_ns=%f", to_ns)) to_ns = 1.0e18;
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime <= to_ns) begin
      cycles++;
      if (ce_in === 1'b1) ce++;
      if (we_in === 1'b1) we++;
    end
  end

  final $display("ACCESS %m %s cycles %0d ce %0d we %0d", MACRO, cycles, ce, we);

endmodule

bind fakeram_256x64  srs_access_monitor #("fakeram_256x64")  u_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x256 srs_access_monitor #("fakeram7_64x256") u_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));
