// ============================================================================
// config_fifo.sv : ring-to-clk configuration FIFO, eight entries
// ============================================================================

module config_fifo (
  input  logic        ring_clk,
  input  logic        ring_flush,
  input  logic        write_valid,
  input  logic [11:0] write_address,
  input  logic [47:0] write_data,
  input  logic        clk,
  input  logic        clk_flush,
  output logic        read_valid,
  output logic [11:0] read_address,
  output logic [47:0] read_data,
  input  logic        read_ready
);

  logic [59:0] entries [8];

  // ---------------------------------------------------------------------------
  // Write side (ring_clk)
  // ---------------------------------------------------------------------------

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synchronized;
  logic [3:0] write_pointer_next;
  logic       full;
  logic       push;

  // The ring has no back-pressure, so a write that finds the FIFO full is
  // dropped. The specified write rate never fills it.
  assign full               = write_gray == {~read_gray_synchronized[3:2], read_gray_synchronized[1:0]};
  assign push               = write_valid & ~full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_flush) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    always_ff @(posedge ring_clk) begin
      if (push && write_pointer[2:0] == 3'(entry))
        entries[entry] <= {write_address, write_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] write_gray_synchronized;

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk   (ring_clk),
    .clear (ring_flush),
    .d     (read_gray),
    .q     (read_gray_synchronized)
  );

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk),
    .clear (clk_flush),
    .d     (write_gray),
    .q     (write_gray_synchronized)
  );

  // ---------------------------------------------------------------------------
  // Read side (clk)
  // ---------------------------------------------------------------------------

  // An entry is copied into the output register only when the synchronized
  // write pointer shows it written, so the output register is the only clk
  // register that samples the ring-domain entries.
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic       empty;
  logic       load;

  assign empty             = read_gray == write_gray_synchronized;
  assign load              = ~empty & (~read_valid | read_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (clk_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_valid   <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      {read_address, read_data} <= entries[read_pointer[2:0]];
  end

endmodule
