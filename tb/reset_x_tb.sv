// ============================================================================
// reset_x_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  logic [95:0]  s_axis_tdata;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hinge_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 0;
    forever begin
      #0.470 clk = 1;
      #0.471 clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #1.2345;
    forever begin
      ring_clk = 1;
      #2.5 ring_clk = 0;
      #2.5;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // +no_reset leaves both resets high, so the outputs must stay unknown and
  // the check must fail.
  bit no_reset;
  bit checking;
  int unknown_edges;

  task automatic send_word(logic frame, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  initial begin
    no_reset = $test$plusargs("no_reset");
    checking = 0;
    unknown_edges = 0;
    rst_n = 1;
    ring_rst_n = 1;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    ring_in_frame = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    // both resets at their minimum length
    #3.1;
    if (!no_reset) begin
      rst_n = 0;
      ring_rst_n = 0;
    end
    #40.2;
    rst_n = 1;
    ring_rst_n = 1;
    #30;
    checking = 1;

    // a few vectors and frames after reset
    repeat (4) begin
      @(negedge clk);
      s_axis_tvalid = 1;
      s_axis_tdata = {4{24'h7FF800}};
      @(negedge clk);
      s_axis_tvalid = 0;
      repeat (40) @(negedge clk);
    end
    send_word(1'b1, 16'h0080);
    send_word(1'b1, 16'h0005);
    send_word(1'b0, 16'h0000);
    send_word(1'b1, 16'h3000);
    send_word(1'b1, 16'h0000);
    send_word(1'b0, 16'h0000);
    repeat (700) @(negedge clk);

    if (unknown_edges == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("%0d clk edges with an unknown control output", unknown_edges);
      $display("RESET X FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  always @(posedge clk) begin
    if (checking && ($isunknown(m_axis_tvalid) || $isunknown(ring_out_frame))) begin
      if (unknown_edges < 4) begin
        $display("unknown control output at %0t: m_axis_tvalid %b ring_out_frame %b", $time, m_axis_tvalid,
                 ring_out_frame);
      end
      unknown_edges = unknown_edges + 1;
    end
  end

endmodule
