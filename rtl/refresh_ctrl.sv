// ============================================================================
// refresh_ctrl.sv : pass start, bank swap and delay snapshot
// ============================================================================

module refresh_ctrl #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              clk_reset,
  input  logic              scan_en,
  input  logic              window_open,
  input  logic [4:0]        window_cycle,
  input  logic [5:0]        vector_position,
  input  logic              hold,
  input  logic              clear_done,
  input  logic [TAPS*9-1:0] delays,
  input  logic              pass_done,
  output logic              pass_start,
  output logic [3:0]        pass_position,
  output logic              write_bank,
  output logic              read_bank,
  output logic              coefficients_valid,
  output logic [TAPS*9-1:0] tap_delays
);

  logic              start_now;
  logic              snapshot_now;
  logic              swap_now;
  logic              pass_complete;
  logic              swap_pending;
  logic [3:0]        pass_count;
  logic [TAPS*9-1:0] pass_delays;
  logic              pass_delays_clk;
  logic              snapshot_clk;

  // ==========================================================================
  // Refresh events
  // ==========================================================================
  // A pass starts at E_m + 2 of a boundary vector m. The swap for boundary m
  // is decided at the delay snapshot of window m - 1 and carried out at the
  // edge that closes that window, so that vector m sees the new delays and
  // the new bank from its first read.
  assign start_now    = window_open & (window_cycle == 5'd1) & (vector_position == 6'd0)
                      & ~hold & clear_done;
  assign snapshot_now = window_open & (window_cycle == 5'd15) & (vector_position == 6'd63)
                      & pass_complete;
  assign swap_now     = window_open & (window_cycle == 5'd31) & swap_pending;

  // The first swap sets read_bank, and coefficients_valid follows one edge
  // later, because the lanes mask the read data one cycle after the read
  // address that carries the bank.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      pass_start         <= 1'b0;
      pass_count         <= '0;
      pass_complete      <= 1'b0;
      swap_pending       <= 1'b0;
      read_bank          <= 1'b0;
      coefficients_valid <= 1'b0;
    end else begin
      pass_start         <= start_now;
      pass_count         <= pass_count + {3'd0, pass_start};
      pass_complete      <= pass_done | (pass_complete & ~snapshot_now);
      swap_pending       <= snapshot_now | (swap_pending & ~swap_now);
      read_bank          <= read_bank ^ swap_now;
      coefficients_valid <= coefficients_valid | read_bank;
    end
  end

  assign pass_position = pass_count;
  assign write_bank    = ~read_bank;

  // ==========================================================================
  // Delays of the running pass
  // ==========================================================================
  clock_gate u_pass_delays_gate (
    .clk         (clk),
    .enable      (start_now),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (pass_delays_clk)
  );

  always_ff @(posedge pass_delays_clk) begin
    pass_delays <= delays;
  end

  // ==========================================================================
  // Delay snapshot
  // ==========================================================================
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_now),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (clk_reset)
      tap_delays <= '0;
    else
      tap_delays <= pass_delays;
  end

endmodule
