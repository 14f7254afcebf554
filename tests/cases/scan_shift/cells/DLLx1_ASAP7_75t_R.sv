// ============================================================================
// DLLx1_ASAP7_75t_R.sv : low-transparent latch model
// ============================================================================

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
