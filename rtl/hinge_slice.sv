// ============================================================================
// hinge_slice.sv : 4x4 correlated fading-channel slice, top level
// ============================================================================

module hinge_slice #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [95:0]  s_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = TAPS / 2;

  // The chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic clk_reset_sync;
  logic ring_reset_sync;
  logic clk_ring_reset_sync;
  logic ring_clk_reset_sync;
  logic clk_reset;
  logic ring_reset;
  logic clk_flush;
  logic ring_flush;

  sync_2ff u_clk_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (clk_reset_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (ring_reset_sync)
  );

  sync_2ff u_clk_ring_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (clk_ring_reset_sync)
  );

  sync_2ff u_ring_clk_reset_sync (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (ring_clk_reset_sync)
  );

  assign clk_reset  = ~clk_reset_sync;
  assign ring_reset = ~ring_reset_sync;
  assign clk_flush  = clk_reset | ~clk_ring_reset_sync;
  assign ring_flush = ring_reset | ~ring_clk_reset_sync;

  // ==========================================================================
  // Ring and configuration
  // ==========================================================================
  logic               ring_write_valid;
  logic [11:0]        ring_write_address;
  logic [47:0]        ring_write_data;
  logic               fifo_read_valid;
  logic [11:0]        fifo_read_address;
  logic [47:0]        fifo_read_data;
  logic               fifo_read_ready;
  logic               hold;
  logic [TAPS*9-1:0]  delays;
  logic [TAPS*80-1:0] biquad_coefficients;
  logic [63:0]        seed;
  logic               seed_pending;
  logic               seed_taken;
  logic               root_write_valid;
  logic [7:0]         root_write_address;
  logic [47:0]        root_write_data;
  logic               root_write_ready;

  ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_flush     (ring_flush),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .write_valid    (ring_write_valid),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data)
  );

  config_fifo u_config_fifo (
    .ring_clk      (ring_clk),
    .ring_flush    (ring_flush),
    .write_valid   (ring_write_valid),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .clk           (clk),
    .clk_flush     (clk_flush),
    .read_valid    (fifo_read_valid),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data),
    .read_ready    (fifo_read_ready)
  );

  config_regs #(
    .TAPS (TAPS)
  ) u_config_regs (
    .clk                 (clk),
    .clk_reset           (clk_reset),
    .scan_en             (scan_en),
    .read_valid          (fifo_read_valid),
    .read_address        (fifo_read_address),
    .read_data           (fifo_read_data),
    .read_ready          (fifo_read_ready),
    .hold                (hold),
    .delays              (delays),
    .biquad_coefficients (biquad_coefficients),
    .seed                (seed),
    .seed_pending        (seed_pending),
    .seed_taken          (seed_taken),
    .root_write_valid    (root_write_valid),
    .root_write_address  (root_write_address),
    .root_write_data     (root_write_data),
    .root_write_ready    (root_write_ready)
  );

  // ==========================================================================
  // Coefficient path
  // ==========================================================================
  logic              pass_start;
  logic [3:0]        pass_position;
  logic              write_bank;
  logic              read_bank;
  logic              coefficients_valid;
  logic [TAPS*9-1:0] tap_delays;
  logic              clear_done;
  logic              fading_busy;
  logic              fading_valid;
  logic [383:0]      fading_matrix;
  logic              fading_ready;
  logic              pass_done;
  logic [LANES-1:0]  coef_write_enable;
  logic [5:0]        coef_write_address;
  logic [23:0]       coef_write_data;

  fading_gen #(
    .TAPS (TAPS)
  ) u_fading_gen (
    .clk                 (clk),
    .clk_reset           (clk_reset),
    .scan_en             (scan_en),
    .pass_start          (pass_start),
    .pass_position       (pass_position),
    .biquad_coefficients (biquad_coefficients),
    .seed                (seed),
    .seed_pending        (seed_pending),
    .seed_taken          (seed_taken),
    .clear_done          (clear_done),
    .fading_busy         (fading_busy),
    .fading_valid        (fading_valid),
    .fading_matrix       (fading_matrix),
    .fading_ready        (fading_ready)
  );

  corr_unit #(
    .TAPS (TAPS)
  ) u_corr_unit (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .write_bank         (write_bank),
    .root_write_valid   (root_write_valid),
    .root_write_address (root_write_address),
    .root_write_data    (root_write_data),
    .root_write_ready   (root_write_ready),
    .fading_valid       (fading_valid),
    .fading_matrix      (fading_matrix),
    .fading_ready       (fading_ready),
    .fading_busy        (fading_busy),
    .pass_done          (pass_done),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data)
  );

  // ==========================================================================
  // Stream input and refresh control
  // ==========================================================================
  logic [95:0] input_data;
  logic        window_open;
  logic [4:0]  window_cycle;
  logic [8:0]  vector_number;
  logic        history_full;

  stream_in u_stream_in (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .input_data    (input_data),
    .window_open   (window_open),
    .window_cycle  (window_cycle),
    .vector_number (vector_number),
    .history_full  (history_full)
  );

  refresh_ctrl #(
    .TAPS (TAPS)
  ) u_refresh_ctrl (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .scan_en            (scan_en),
    .window_open        (window_open),
    .window_cycle       (window_cycle),
    .vector_position    (vector_number[5:0]),
    .hold               (hold),
    .clear_done         (clear_done),
    .delays             (delays),
    .pass_done          (pass_done),
    .pass_start         (pass_start),
    .pass_position      (pass_position),
    .write_bank         (write_bank),
    .read_bank          (read_bank),
    .coefficients_valid (coefficients_valid),
    .tap_delays         (tap_delays)
  );

  // ==========================================================================
  // Delay line
  // ==========================================================================
  logic [95:0]      tap_data;
  logic [LANES-1:0] bypass_tap_0;
  logic [LANES-1:0] load_tap_0;
  logic [LANES-1:0] load_tap_1;

  delay_line #(
    .TAPS (TAPS)
  ) u_delay_line (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .scan_en       (scan_en),
    .input_data    (input_data),
    .window_open   (window_open),
    .window_cycle  (window_cycle),
    .vector_number (vector_number),
    .history_full  (history_full),
    .tap_delays    (tap_delays),
    .tap_data      (tap_data),
    .bypass_tap_0  (bypass_tap_0),
    .load_tap_0    (load_tap_0),
    .load_tap_1    (load_tap_1)
  );

  // ==========================================================================
  // Convolution lanes
  // ==========================================================================
  logic                stream_valid;
  logic [LANES*30-1:0] lane_sums_re;
  logic [LANES*30-1:0] lane_sums_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    conv_lane u_lane (
      .clk                (clk),
      .clk_reset          (clk_reset),
      .scan_en            (scan_en),
      .window_open        (window_open),
      .window_cycle       (window_cycle),
      .read_bank          (read_bank),
      .coefficients_valid (coefficients_valid),
      .coef_write_enable  (coef_write_enable[lane]),
      .coef_write_address (coef_write_address),
      .coef_write_data    (coef_write_data),
      .input_data         (input_data),
      .tap_data           (tap_data),
      .bypass_tap_0       (bypass_tap_0[lane]),
      .load_tap_0         (load_tap_0[lane]),
      .load_tap_1         (load_tap_1[lane]),
      .lane_out_re        (lane_sums_re[30*lane +: 30]),
      .lane_out_im        (lane_sums_im[30*lane +: 30])
    );
  end

  // ==========================================================================
  // Output reduction
  // ==========================================================================
  output_reduce #(
    .TAPS (TAPS)
  ) u_output_reduce (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .scan_en         (scan_en),
    .window_open     (window_open),
    .window_cycle    (window_cycle),
    .lane_sums_re    (lane_sums_re),
    .lane_sums_im    (lane_sums_im),
    .m_axis_tvalid   (stream_valid),
    .m_axis_tdata    (m_axis_tdata)
  );

  // ==========================================================================
  // Stream valid under reset
  // ==========================================================================
  // The valid register takes rst_n through the synchronizer, at the third
  // clk edge after the fall. AXI4-Stream drives TVALID low during reset, so
  // the pin clears the port at once.
  assign m_axis_tvalid = stream_valid & rst_n;

endmodule
