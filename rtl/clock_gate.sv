// ============================================================================
// clock_gate.sv : integrated clock gate with reset override
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that a synchronous reset reaches the registers
  // behind it.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
