// ============================================================================
// config_regs.sv : clk-domain configuration registers
// ============================================================================

module config_regs #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               clk_reset,
  input  logic               scan_en,
  input  logic               read_valid,
  input  logic [11:0]        read_address,
  input  logic [47:0]        read_data,
  output logic               read_ready,
  output logic               hold,
  output logic [TAPS*9-1:0]  delays,
  output logic [TAPS*80-1:0] biquad_coefficients,
  output logic [63:0]        seed,
  output logic               seed_pending,
  input  logic               seed_taken,
  output logic               root_write_valid,
  output logic [7:0]         root_write_address,
  output logic [47:0]        root_write_data,
  input  logic               root_write_ready
);

  localparam logic [63:0] SEED_RESET = 64'h9E37_79B9_7F4A_7C15;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // A root write waits in its holding register for a free cycle of the roots
  // memory, and later writes wait behind it to keep ring order.
  logic apply;
  logic control_hit;
  logic seed_hit;
  logic biquad_hit;
  logic delay_hit;
  logic root_hit;

  assign read_ready  = ~root_write_valid;
  assign apply       = read_valid & read_ready;
  assign control_hit = apply & (read_address == 12'h000);
  assign seed_hit    = apply & hold & (read_address[11:2] == 10'h001);
  assign biquad_hit  = apply & hold & (read_address[11:7] == 5'h00);
  assign delay_hit   = apply & (read_address[11:4] == 8'h08);
  assign root_hit    = apply & (read_address[11:8] == 4'h1) & (read_address[7:4] < 4'(TAPS));

  // ---------------------------------------------------------------------------
  // Control and seed
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clk_reset)
      hold <= 1'b1;
    else if (control_hit)
      hold <= read_data[0];
  end

  // A seed write at the edge that loads the old seed keeps the mark, so the
  // new seed is loaded by the next pass.
  always_ff @(posedge clk) begin
    if (clk_reset)
      seed_pending <= 1'b0;
    else if (seed_hit)
      seed_pending <= 1'b1;
    else if (seed_taken)
      seed_pending <= 1'b0;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_seed
    logic        quarter_clk;
    logic [15:0] quarter_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_hit && read_address[1:0] == 2'(quarter)),
      .reset       (clk_reset),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      if (clk_reset)
        quarter_value <= SEED_RESET[16*quarter +: 16];
      else
        quarter_value <= read_data[15:0];
    end

    assign seed[16*quarter +: 16] = quarter_value;
  end

  // ---------------------------------------------------------------------------
  // Biquad coefficients and delays
  // ---------------------------------------------------------------------------

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    for (genvar coefficient = 0; coefficient < 5; coefficient++) begin : g_biquad
      logic        coefficient_clk;
      logic [15:0] coefficient_value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (biquad_hit && read_address[6:3] == 4'(tap + 2) && read_address[2:0] == 3'(coefficient)),
        .reset       (clk_reset),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk) begin
        if (clk_reset)
          coefficient_value <= '0;
        else
          coefficient_value <= read_data[15:0];
      end

      assign biquad_coefficients[16*(5*tap+coefficient) +: 16] = coefficient_value;
    end

    logic       delay_clk;
    logic [8:0] delay_value;

    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_hit && read_address[3:0] == 4'(tap)),
      .reset       (clk_reset),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (clk_reset)
        delay_value <= '0;
      else
        delay_value <= read_data[8:0];
    end

    assign delays[9*tap +: 9] = delay_value;
  end

  // ---------------------------------------------------------------------------
  // Root write holding register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clk_reset)
      root_write_valid <= 1'b0;
    else if (root_hit)
      root_write_valid <= 1'b1;
    else if (root_write_ready)
      root_write_valid <= 1'b0;
  end

  logic root_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_hit),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_write_address <= read_address[7:0];
    root_write_data    <= read_data;
  end

endmodule
