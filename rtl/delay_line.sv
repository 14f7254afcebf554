// ============================================================================
// delay_line.sv : 512-vector history and tap register loads
// ============================================================================

module delay_line #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              clk_reset,
  input  logic              scan_en,
  input  logic [95:0]       input_data,
  input  logic              window_open,
  input  logic [4:0]        window_cycle,
  input  logic [8:0]        vector_number,
  input  logic              history_full,
  input  logic [TAPS*9-1:0] tap_delays,
  output logic [95:0]       tap_data,
  output logic [TAPS/2-1:0] bypass_tap_0,
  output logic [TAPS/2-1:0] load_tap_0,
  output logic [TAPS/2-1:0] load_tap_1
);

  localparam int LANES = TAPS / 2;

  logic pipeline_clk;
  logic data_clk;

  // ==========================================================================
  // Read slots
  // ==========================================================================
  // Window cycles 0 to LANES-1 request tap register 1 of lane c for this
  // vector, and cycles 16 to 15+LANES request tap register 0 of lane c-16 for
  // the next vector, after the delay snapshot of cycle 16.
  logic       slot_valid;
  logic       slot_late;
  logic [2:0] slot_lane;
  logic [8:0] slot_delay;
  logic [9:0] slot_base;
  logic [9:0] slot_vector;
  logic       slot_empty;
  logic       slot_bypass;

  assign slot_lane  = window_cycle[2:0];
  assign slot_late  = ~window_cycle[4];
  assign slot_valid = window_open & ~window_cycle[3] & (32'(slot_lane) < LANES);

  always_comb begin
    slot_delay = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_lane == 3'(lane))
        slot_delay = slot_late ? tap_delays[9*(2*lane+1) +: 9] : tap_delays[9*(2*lane) +: 9];
    end
  end

  assign slot_base   = {1'b0, vector_number} + {9'd0, ~slot_late};
  assign slot_vector = slot_base - {1'b0, slot_delay};
  assign slot_empty  = ~history_full & slot_vector[9];
  assign slot_bypass = slot_delay == 9'd0;

  // ==========================================================================
  // Request and response stages
  // ==========================================================================
  // A delay of 0 for tap register 0 needs no request, because the bypass
  // loads it at the start of the next window.
  logic       request_valid;
  logic       request_read;
  logic       request_input;
  logic       request_late;
  logic [2:0] request_lane;
  logic [8:0] request_vector;
  logic       response_valid;
  logic       response_read;
  logic       response_input;
  logic       response_late;
  logic [2:0] response_lane;
  logic       response_odd;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (window_open),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (clk_reset) begin
      request_valid  <= 1'b0;
      response_valid <= 1'b0;
      load_tap_0     <= '0;
      load_tap_1     <= '0;
    end else begin
      request_valid  <= slot_valid & (slot_late | ~slot_bypass);
      response_valid <= request_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        load_tap_0[lane] <= response_valid & ~response_late & (response_lane == 3'(lane));
        load_tap_1[lane] <= response_valid & response_late & (response_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    request_read   <= ~slot_bypass & ~slot_empty;
    request_input  <= slot_bypass;
    request_late   <= slot_late;
    request_lane   <= slot_lane;
    request_vector <= slot_vector[8:0];
    response_read  <= request_read;
    response_input <= request_input;
    response_late  <= request_late;
    response_lane  <= request_lane;
    response_odd   <= request_vector[0];
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Vector m is written in window cycle 0, into bank m mod 2 at word
  // (m >> 1) mod 256. Requests never fall in cycle 0.
  logic         write_now;
  logic [7:0]   bank_address;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  assign write_now    = window_open & (window_cycle == 5'd0);
  assign bank_address = write_now ? vector_number[8:1] : request_vector[8:1];

  sram_256x128 u_bank_even (
    .clk          (clk),
    .chip_enable  (write_now ? ~vector_number[0] : request_valid & request_read & ~request_vector[0]),
    .write_enable (write_now),
    .address      (bank_address),
    .write_data   ({32'b0, input_data}),
    .read_data    (even_data)
  );

  sram_256x128 u_bank_odd (
    .clk          (clk),
    .chip_enable  (write_now ? vector_number[0] : request_valid & request_read & request_vector[0]),
    .write_enable (write_now),
    .address      (bank_address),
    .write_data   ({32'b0, input_data}),
    .read_data    (odd_data)
  );

  // ==========================================================================
  // Tap data register
  // ==========================================================================
  // Taps that reach before vector 0 load zero. A delay of 0 for tap register
  // 1 takes the input register, which holds the vector until the next one is
  // accepted.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (response_valid),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (response_read)
      tap_data <= response_odd ? odd_data[95:0] : even_data[95:0];
    else if (response_input)
      tap_data <= input_data;
    else
      tap_data <= '0;
  end

  // ==========================================================================
  // Delay-0 bypass
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bypass
    assign bypass_tap_0[lane] = write_now & (tap_delays[9*(2*lane) +: 9] == 9'd0);
  end

endmodule
