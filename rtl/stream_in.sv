// ============================================================================
// stream_in.sv : stream input register, window timing, overrun drop
// ============================================================================

module stream_in (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        s_axis_tvalid,
  input  logic [95:0] s_axis_tdata,
  output logic [95:0] input_data,
  output logic        window_open,
  output logic [4:0]  window_cycle,
  output logic [8:0]  vector_number,
  output logic        history_full
);

  // A valid inside an open window is an overrun, except in the window's last
  // cycle, where it opens the next window back to back.
  logic ready;
  logic accept;

  assign ready  = ~window_open | (window_cycle == 5'd31);
  assign accept = s_axis_tvalid & ~clk_reset & ready;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The register follows the bus whenever a vector may arrive, so that
  // s_axis_tvalid drives only the window control and not the 96 load enables.
  // Its contents are used only in the window that an accept opens.
  always_ff @(posedge clk) begin
    if (ready)
      input_data <= s_axis_tdata;
  end

  // ==========================================================================
  // Window and vector count
  // ==========================================================================
  // The count starts at 511 so that the first vector is number 0.
  // history_full marks that vector 511 has been accepted, after which no tap
  // reaches before vector 0.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      window_open   <= 1'b0;
      window_cycle  <= '0;
      vector_number <= '1;
      history_full  <= 1'b0;
    end else if (accept) begin
      window_open   <= 1'b1;
      window_cycle  <= '0;
      vector_number <= vector_number + 9'd1;
      history_full  <= history_full | (vector_number == 9'd510);
    end else if (window_open) begin
      window_open   <= window_cycle != 5'd31;
      window_cycle  <= window_cycle + 5'd1;
    end
  end

endmodule
