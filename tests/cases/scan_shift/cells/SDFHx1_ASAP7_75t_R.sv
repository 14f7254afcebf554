// ============================================================================
// SDFHx1_ASAP7_75t_R.sv : scan flop model for zero-delay simulation
// ============================================================================
// The platform's model updates QN from a UDP, which Verilator evaluates
// without nonblocking order, so a chain's flops race. This one uses a
// nonblocking update.

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
