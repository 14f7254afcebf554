// ============================================================================
// ring_monitor.sv : expected ring forwarding, checked every ring_clk edge
// ============================================================================

module ring_monitor (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_frame,
  input  logic [15:0] in_data,
  input  logic        out_frame,
  input  logic [15:0] out_data,
  output int unsigned mismatches,
  output int unsigned checked
);

  // The first edges after ring_rst_n falls may still forward, because the
  // reset reaches the ring registers through a two-stage synchronizer.
  localparam int FALL_EDGES = 4;

  int unsigned ring_edge;
  bit          started;
  bit          running;
  int unsigned low_count;
  int unsigned high_count;
  bit          previous_frame;
  bit          have_expect;
  bit          allow_zero;
  logic        expect_frame;
  logic [15:0] expect_data;

  initial begin
    ring_edge = 0;
    started = 0;
    running = 0;
    low_count = 0;
    high_count = 0;
    previous_frame = 0;
    have_expect = 0;
    allow_zero = 0;
    expect_frame = 0;
    expect_data = '0;
    mismatches = 0;
    checked = 0;
  end

  function automatic logic [15:0] forwarded(logic frame, logic previous, logic [15:0] data);
    if (frame && !previous) begin
      return {data[15:12] - 4'd1, data[11:0]};
    end
    return data;
  endfunction

  always @(posedge ring_clk) begin
    logic        match;
    logic [15:0] next_data;

    // word registered at the previous edge
    if (have_expect) begin
      match = (out_frame === expect_frame) && (out_data === expect_data);
      if (allow_zero && out_frame === 1'b0 && out_data === 16'h0000) begin
        match = 1'b1;
      end
      checked = checked + 1;
      if (!match) begin
        mismatches = mismatches + 1;
        if (mismatches <= 8) begin
          $display("ring_out mismatch at ring edge %0d: frame %b data %h, expected frame %b data %h%s",
                   ring_edge, out_frame, out_data, expect_frame, expect_data,
                   allow_zero ? " or zero" : "");
        end
      end
    end

    // word that the slice registers at this edge
    next_data = forwarded(in_frame, previous_frame, in_data);
    if (!ring_rst_n) begin
      started = 1;
      running = 0;
      low_count = low_count + 1;
      high_count = 0;
      have_expect = 1;
      allow_zero = low_count <= FALL_EDGES;
      expect_frame = allow_zero ? in_frame : 1'b0;
      expect_data = allow_zero ? next_data : 16'h0000;
    end else if (!started) begin
      have_expect = 0;
    end else begin
      low_count = 0;
      if (!running) begin
        high_count = high_count + 1;
        if (high_count >= 3 && !in_frame) begin
          running = 1;
        end
      end
      have_expect = 1;
      allow_zero = 0;
      expect_frame = running ? in_frame : 1'b0;
      expect_data = running ? next_data : 16'h0000;
    end
    previous_frame = in_frame;
    ring_edge = ring_edge + 1;
  end

endmodule
