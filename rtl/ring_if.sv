// ============================================================================
// ring_if.sv : ring forwarding and frame decode
// ============================================================================

module ring_if (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_flush,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        write_valid,
  output logic [11:0] write_address,
  output logic [47:0] write_data
);

  // ---------------------------------------------------------------------------
  // Word classification
  // ---------------------------------------------------------------------------

  // ring_out_frame holds the previous word's frame flag once the interface is
  // armed, because every word is forwarded from then on.
  logic armed;
  logic forward;
  logic header_word;
  logic data_word;
  logic frame_end;

  assign forward     = armed | ~ring_in_frame;
  assign header_word = armed & ring_in_frame & ~ring_out_frame;
  assign data_word   = armed & ring_in_frame & ring_out_frame;
  assign frame_end   = armed & ~ring_in_frame & ring_out_frame;

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  logic [3:0]  hop_decremented;
  logic [15:0] forward_data;

  assign hop_decremented = ring_in_data[15:12] - 4'd1;
  assign forward_data    = header_word ? {hop_decremented, ring_in_data[11:0]} : ring_in_data;

  // Nothing is decoded or forwarded after reset until a word outside a frame
  // is seen, so a frame cut by the reset is never passed on.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed          <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      armed          <= forward;
      ring_out_frame <= forward & ring_in_frame;
      ring_out_data  <= forward ? forward_data : 16'h0000;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame capture
  // ---------------------------------------------------------------------------

  logic [2:0] word_count;
  logic       target;

  always_ff @(posedge ring_clk) begin
    if (header_word)
      word_count <= 3'd0;
    else if (data_word && word_count != 3'd4)
      word_count <= word_count + 3'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      target        <= ring_in_data[15:12] == 4'd0;
      write_address <= ring_in_data[11:0];
    end
  end

  for (genvar slice = 0; slice < 3; slice++) begin : g_data
    logic [15:0] slice_value;

    always_ff @(posedge ring_clk) begin
      if (data_word && word_count == 3'(slice))
        slice_value <= ring_in_data;
    end

    assign write_data[16*slice +: 16] = slice_value;
  end

  // ---------------------------------------------------------------------------
  // Frame check
  // ---------------------------------------------------------------------------

  // A root write carries three data words and every other write one. A write
  // made during a flush needs no check here, because the FIFO's write side
  // discards it, so ring_flush is left unused.
  logic [2:0] expected_count;
  logic       frame_accepted;

  assign expected_count = (write_address[11:8] == 4'h1) ? 3'd3 : 3'd1;
  assign frame_accepted = frame_end & target & (word_count == expected_count);

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      write_valid <= 1'b0;
    else
      write_valid <= frame_accepted;
  end

endmodule
