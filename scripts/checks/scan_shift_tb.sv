// ============================================================================
// scan_shift_tb.sv : random bits shifted through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [Chains-1:0] scan_in  = '0;
  wire  [Chains-1:0] scan_out;

  int cycles;
  int record;

  // Resets held inactive and the stream and ring inputs idle
  hinge_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame ()
  );

  // Both clocks at 10 ns and in phase. Each line of the record holds the
  // bits driven into scan_in and the bits seen at scan_out before the edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    end
    record = $fopen("shift.txt", "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = Chains'($urandom);
      #2;
      $fwrite(record, "%b %b\n", scan_in, scan_out);
      #3;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(record);
    $finish;
  end

endmodule
