// ============================================================================
// trace_top.sv    bench wrapper that dumps the top's ports
// ============================================================================

module trace_top;

  edinal_srs_tb bench ();

  string trace_file;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file)) begin
      trace_file = "ports.vcd";
    end
    $dumpfile(trace_file);
    $dumpvars(1, bench.dut);
  end

endmodule
