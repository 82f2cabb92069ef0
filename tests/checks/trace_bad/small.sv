// ============================================================================
// small.sv    two-port module for the trace comparison's bad case
// ============================================================================

module small (
  input  logic       clock,
  output logic [1:0] value
);

endmodule
