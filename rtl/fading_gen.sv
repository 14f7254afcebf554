// ============================================================================
// fading_gen.sv : Gaussian source, Doppler biquads and interpolation
// ============================================================================

module fading_gen #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               clk_reset,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic [3:0]         pass_position,
  input  logic [TAPS*80-1:0] biquad_coefficients,
  input  logic [63:0]        seed,
  input  logic               seed_pending,
  output logic               seed_taken,
  output logic               clear_done,
  output logic               fading_busy,
  output logic               fading_valid,
  output logic [383:0]       fading_matrix,
  input  logic               fading_ready
);

  localparam logic [63:0] SEED_RESET   = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [7:0]  STATE_I_BASE = 8'd80;
  localparam logic [7:0]  STATE_Q_BASE = 8'd160;

  // Token stages, counted in cycles after the Gaussian draw
  localparam int STATE_READ     = 3;
  localparam int STATE_LOAD     = 4;
  localparam int ENDPOINT_READ  = 5;
  localparam int OUTPUT_LOAD    = 6;
  localparam int SECOND_LOAD    = 7;
  localparam int STATE_WRITE    = 11;
  localparam int ENDPOINT_WRITE = 12;

  // Sign extension of the eight Booth rows of a biquad product, modulo 2^32.
  // Row 0 carries its own extension, so the constant starts at bit 19 and
  // fits in the free high bits of row 1.
  localparam logic [31:0] SIGN_CONSTANT = 32'hAAA8_0000;

  typedef struct packed {
    logic [7:0] negative;
    logic [7:0] two;
    logic [7:0] one;
  } booth_digits;

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    WAIT,
    BURST,
    STEP
  } phase_t;

  // ===========================================================================
  // Functions
  // ===========================================================================

  function automatic booth_digits booth_recode(input logic [15:0] value);
    logic [16:0] padded;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      one[digit]      = padded[2*digit+1] ^ padded[2*digit];
      two[digit]      = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                      | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
      negative[digit] = padded[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  function automatic carry_save compress(input logic [31:0] a,
                                         input logic [31:0] b,
                                         input logic [31:0] c);
    logic [31:0] majority;
    majority       = (a & b) | (a & c) | (b & c);
    compress.sum   = a ^ b ^ c;
    compress.carry = majority << 1;
  endfunction

  // Coefficient times sample as two rows whose sum is the product modulo 2^32
  function automatic carry_save booth_product(input booth_digits digits,
                                              input logic [15:0] sample);
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    logic [16:0] selected;
    logic [16:0] value;
    logic [31:0] rows [9];
    carry_save   first;
    carry_save   second;
    carry_save   third;
    carry_save   fourth;
    carry_save   fifth;
    carry_save   sixth;

    one      = digits.one;
    two      = digits.two;
    negative = digits.negative;
    for (int digit = 0; digit < 8; digit++) begin
      selected = ({17{one[digit]}} & {sample[15], sample}) | ({17{two[digit]}} & {sample, 1'b0});
      value    = selected ^ {17{negative[digit]}};
      if (digit == 0)
        rows[digit] = 32'({~value[16], value[16], value});
      else
        rows[digit] = (32'({~value[16], value[15:0]}) << (2 * digit))
                    | (32'(negative[digit-1]) << (2 * digit - 2));
    end
    rows[1] = rows[1] | SIGN_CONSTANT;
    rows[8] = 32'(negative[7]) << 14;

    first  = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third  = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first.sum, first.carry, second.sum);
    fifth  = compress(second.carry, third.sum, third.carry);
    sixth  = compress(fourth.sum, fourth.carry, fifth.sum);
    return compress(sixth.sum, sixth.carry, fifth.carry);
  endfunction

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  // Each tap is handled in turn: a burst reads its 16 endpoint pairs into the
  // fading matrix, and in a pass at position 15 a step sweep then runs its 32
  // biquads in Gaussian order. A burst waits until the correlation unit has
  // released the previous matrix.
  phase_t     phase;
  logic [7:0] clear_address;
  logic [3:0] tap;
  logic [3:0] burst_count;
  logic [3:0] position;
  logic       stepping;
  logic [1:0] step_phase;
  logic [5:0] draw_count;
  logic       draw;
  logic       sweep_done;
  logic       last_tap;

  logic [ENDPOINT_WRITE:1] token_valid;
  logic [1:0]              token_step [1:ENDPOINT_WRITE];

  assign draw       = (phase == STEP) & (step_phase == 2'd0) & ~draw_count[5];
  assign sweep_done = draw_count[5] & (token_valid == '0);
  assign last_tap   = tap == 4'(TAPS - 1);

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      phase         <= CLEAR;
      clear_address <= '0;
      clear_done    <= 1'b0;
      fading_busy   <= 1'b0;
    end else begin
      case (phase)
        CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'hFF) begin
            phase      <= IDLE;
            clear_done <= 1'b1;
          end
        end
        WAIT: begin
          if (!fading_valid)
            phase <= BURST;
        end
        BURST: begin
          if (burst_count == 4'd10) begin
            if (stepping)
              phase <= STEP;
            else if (last_tap) begin
              phase       <= IDLE;
              fading_busy <= 1'b0;
            end else
              phase <= WAIT;
          end
        end
        STEP: begin
          if (sweep_done) begin
            if (last_tap) begin
              phase       <= IDLE;
              fading_busy <= 1'b0;
            end else
              phase <= WAIT;
          end
        end
        // The matrix of the last pass was released before that pass ended,
        // so the first burst need not wait.
        default: begin
          if (pass_start) begin
            phase       <= BURST;
            fading_busy <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      tap <= '0;
    else if ((phase == BURST && burst_count == 4'd10 && !stepping) || (phase == STEP && sweep_done))
      tap <= tap + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (phase == BURST)
      burst_count <= burst_count + 4'd1;
    else
      burst_count <= '0;
  end

  always_ff @(posedge clk) begin
    if (phase == STEP) begin
      step_phase <= (step_phase == 2'd2) ? 2'd0 : step_phase + 2'd1;
      if (draw)
        draw_count <= draw_count + 6'd1;
    end else begin
      step_phase <= '0;
      draw_count <= '0;
    end
  end

  // Token n of a sweep is biquad n of the tap: n[1] picks the odd memory and
  // n[0] the Q component.
  always_ff @(posedge clk) begin
    if (clk_reset)
      token_valid <= '0;
    else
      token_valid <= {token_valid[ENDPOINT_WRITE-1:1], draw};
  end

  always_ff @(posedge clk) begin
    token_step[1] <= draw_count[1:0];
    for (int stage = 2; stage <= ENDPOINT_WRITE; stage++)
      token_step[stage] <= token_step[stage-1];
  end

  // ===========================================================================
  // State memories
  // ===========================================================================

  // Process q = 8k + p/2 of a memory keeps its endpoints at word q, its I
  // biquad state at 80 + q and its Q biquad state at 160 + q.
  logic [2:0]  read_slot;
  logic [2:0]  write_slot;
  logic [63:0] write_word;
  logic [63:0] read_word [2];
  logic [47:0] endpoint_word;
  logic [63:0] state_result;
  logic        memory_enable [2];
  logic        memory_write [2];
  logic [7:0]  memory_address [2];

  always_ff @(posedge clk) begin
    if (phase != STEP) begin
      read_slot  <= '0;
      write_slot <= '0;
    end else begin
      if (token_valid[STATE_READ] && token_step[STATE_READ] == 2'd3)
        read_slot <= read_slot + 3'd1;
      if (token_valid[STATE_WRITE] && token_step[STATE_WRITE] == 2'd3)
        write_slot <= write_slot + 3'd1;
    end
  end

  // The even and odd memories never write in the same cycle, so they share
  // one write bus.
  always_comb begin
    if (phase == CLEAR)
      write_word = '0;
    else if (token_valid[ENDPOINT_WRITE] && !token_step[ENDPOINT_WRITE][0])
      write_word = {16'h0000, endpoint_word};
    else
      write_word = state_result;
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic       burst_read;
    logic       state_read;
    logic       endpoint_read;
    logic       state_write;
    logic       endpoint_write;
    logic [7:0] read_base;
    logic [7:0] write_base;

    assign burst_read     = (phase == BURST) & ~burst_count[3];
    assign state_read     = token_valid[STATE_READ] & (token_step[STATE_READ][1] == 1'(memory));
    assign endpoint_read  = token_valid[ENDPOINT_READ] & (token_step[ENDPOINT_READ] == {1'(memory), 1'b0});
    assign state_write    = token_valid[STATE_WRITE] & (token_step[STATE_WRITE][1] == 1'(memory));
    assign endpoint_write = token_valid[ENDPOINT_WRITE] & (token_step[ENDPOINT_WRITE] == {1'(memory), 1'b0});

    assign memory_enable[memory] = (phase == CLEAR) | burst_read | state_read | endpoint_read | state_write
                                 | endpoint_write;
    assign memory_write[memory]  = (phase == CLEAR) | state_write | endpoint_write;
    assign read_base             = token_step[STATE_READ][0] ? STATE_Q_BASE : STATE_I_BASE;
    assign write_base            = token_step[STATE_WRITE][0] ? STATE_Q_BASE : STATE_I_BASE;

    always_comb begin
      if (phase == CLEAR)
        memory_address[memory] = clear_address;
      else if (burst_read)
        memory_address[memory] = {1'b0, tap, burst_count[2:0]};
      else if (state_read)
        memory_address[memory] = read_base + {1'b0, tap, read_slot};
      else if (endpoint_read)
        memory_address[memory] = {1'b0, tap, read_slot};
      else if (state_write)
        memory_address[memory] = write_base + {1'b0, tap, write_slot};
      else
        memory_address[memory] = {1'b0, tap, write_slot};
    end
  end

  sram_256x64 u_state_even (
    .clk          (clk),
    .chip_enable  (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (write_word),
    .read_data    (read_word[0])
  );

  sram_256x64 u_state_odd (
    .clk          (clk),
    .chip_enable  (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (write_word),
    .read_data    (read_word[1])
  );

  // ===========================================================================
  // Fading matrix
  // ===========================================================================

  // Endpoint word: e0 I, e0 Q, e1 I, e1 Q from bit 0 up, 12 bits each.
  logic burst_clk;

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (phase == BURST),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  logic [47:0] pair_value;

  // G = (16 e0 + (e1 - e0) j + 8) >>> 4 as one sum. The value lies between
  // the endpoints, so the low 12 bits of the shifted sum hold it.
  for (genvar component = 0; component < 4; component++) begin : g_interpolate
    logic signed [11:0] first;
    logic signed [11:0] second;
    logic signed [12:0] difference;
    logic signed [11:0] start;
    logic        [11:0] interpolated;

    assign first  = read_word[component / 2][12*(component % 2) +: 12];
    assign second = read_word[component / 2][24 + 12*(component % 2) +: 12];

    always_ff @(posedge burst_clk) begin
      difference   <= 13'(second) - 13'(first);
      start        <= first;
      interpolated <= 12'(((18'(start) <<< 4) + 18'(difference) * $signed({1'b0, position}) + 18'sd8) >>> 4);
    end

    assign pair_value[12*component +: 12] = interpolated;
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic        pair_clk;
    logic [47:0] pair_register;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase == BURST && burst_count == 4'(pair + 3)),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_register <= pair_value;
    end

    assign fading_matrix[48*pair +: 48] = pair_register;
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      fading_valid <= 1'b0;
    else if (phase == BURST && burst_count == 4'd10)
      fading_valid <= 1'b1;
    else if (fading_ready)
      fading_valid <= 1'b0;
  end

  // ===========================================================================
  // Random source
  // ===========================================================================

  logic        seed_load;
  logic        source_clk;
  logic [63:0] source;
  logic [63:0] shifted_left;
  logic [63:0] shifted_right;
  logic [63:0] source_next;

  assign seed_load     = pass_start & seed_pending;
  assign seed_taken    = seed_load;
  assign shifted_left  = source ^ (source << 13);
  assign shifted_right = shifted_left ^ (shifted_left >> 7);
  assign source_next   = shifted_right ^ (shifted_right << 17);

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (draw | seed_load),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  // Zero is a fixed point of the generator, so a zero seed loads the reset value.
  always_ff @(posedge source_clk) begin
    if (clk_reset)
      source <= SEED_RESET;
    else if (seed_load)
      source <= (seed == 64'd0) ? SEED_RESET : seed;
    else
      source <= source_next;
  end

  // ===========================================================================
  // Biquad datapath
  // ===========================================================================

  // The coefficients are copied at every pass start, so a write made under
  // hold never reaches a pass that is still running. The pass position is
  // taken at the same edge.
  logic coefficient_clk;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (pass_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  logic [TAPS*80-1:0] coefficients;

  always_ff @(posedge coefficient_clk) begin
    coefficients <= biquad_coefficients;
    position     <= pass_position;
    stepping     <= pass_position == 4'd15;
  end

  logic [79:0] tap_coefficients;

  assign tap_coefficients = coefficients[80*tap +: 80];

  // Free-running pipeline
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (phase == STEP),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  logic signed [14:0] gaussian;
  logic signed [14:0] gaussian_delayed;
  booth_digits        feed_coefficient;
  logic signed [14:0] feed_input;
  carry_save          feed_rows;
  logic signed [30:0] feed_product;
  booth_digits        back_coefficient;
  carry_save          back_rows;
  logic signed [31:0] back_product;
  logic signed [32:0] accumulator;
  logic signed [15:0] filter_output;
  logic signed [32:0] state_sum;
  logic signed [31:0] state_two;
  logic        [63:0] state_word;

  // Gaussian: four 12-bit fields of the new state, less 8190
  always_ff @(posedge step_clk) begin
    gaussian <= 15'(source[11:0]) + 15'(source[23:12]) + 15'(source[35:24]) + 15'(source[47:36]) - 15'd8190;
  end

  // Feed-forward operands b0, b1, b2 at token stages 2, 6 and 7
  always_ff @(posedge step_clk) begin
    if (token_valid[OUTPUT_LOAD]) begin
      feed_coefficient <= booth_recode(tap_coefficients[16 +: 16]);
      feed_input       <= gaussian_delayed;
    end else if (token_valid[SECOND_LOAD]) begin
      feed_coefficient <= booth_recode(tap_coefficients[32 +: 16]);
      feed_input       <= gaussian_delayed;
    end else begin
      feed_coefficient <= booth_recode(tap_coefficients[0 +: 16]);
      feed_input       <= gaussian;
    end
  end

  always_ff @(posedge step_clk) begin
    feed_rows    <= booth_product(feed_coefficient, 16'(feed_input));
    feed_product <= 31'(feed_rows.sum + feed_rows.carry);
  end

  // Feedback operands a1, a2 at token stages 6 and 7
  always_ff @(posedge step_clk) begin
    if (token_valid[SECOND_LOAD])
      back_coefficient <= booth_recode(tap_coefficients[64 +: 16]);
    else
      back_coefficient <= booth_recode(tap_coefficients[48 +: 16]);
  end

  always_ff @(posedge step_clk) begin
    back_rows    <= booth_product(back_coefficient, filter_output);
    back_product <= back_rows.sum + back_rows.carry;
  end

  // acc = b0 x + s1 and b1 x - a1 y + s2 on Kogge-Stone adders. The prefix
  // nodes are kept, because the mapper otherwise trades the tree for a
  // smaller adder that misses the clock once placed.
  logic [32:0] accumulator_left;
  logic [32:0] accumulator_right;
  logic [32:0] feed_extended;
  logic [32:0] back_negated;
  logic [32:0] state_two_extended;
  logic [32:0] state_majority;
  logic [32:0] state_left;
  logic [32:0] state_right;

  assign accumulator_left  = 33'(feed_product);
  assign accumulator_right = 33'($signed(state_word[31:0]));

  // The subtraction's +1 goes into the free bit 0 of the carry row.
  assign feed_extended      = 33'(feed_product);
  assign back_negated       = ~33'(back_product);
  assign state_two_extended = 33'(state_two);
  assign state_majority     = (feed_extended & back_negated) | (feed_extended & state_two_extended)
                            | (back_negated & state_two_extended);
  assign state_left         = feed_extended ^ back_negated ^ state_two_extended;
  assign state_right        = {state_majority[31:0], 1'b1};

  (* keep *) logic [32:0] accumulator_generate [7];
  (* keep *) logic [32:0] accumulator_propagate [7];
  (* keep *) logic [32:0] state_generate [7];
  (* keep *) logic [32:0] state_propagate [7];

  assign accumulator_generate[0]  = accumulator_left & accumulator_right;
  assign accumulator_propagate[0] = accumulator_left ^ accumulator_right;
  assign state_generate[0]        = state_left & state_right;
  assign state_propagate[0]       = state_left ^ state_right;

  for (genvar level = 1; level < 7; level++) begin : g_prefix
    assign accumulator_generate[level]  = accumulator_generate[level-1]
                                        | (accumulator_propagate[level-1]
                                           & (accumulator_generate[level-1] << (1 << (level - 1))));
    assign accumulator_propagate[level] = accumulator_propagate[level-1]
                                        & (accumulator_propagate[level-1] << (1 << (level - 1)));
    assign state_generate[level]        = state_generate[level-1]
                                        | (state_propagate[level-1] & (state_generate[level-1] << (1 << (level - 1))));
    assign state_propagate[level]       = state_propagate[level-1] & (state_propagate[level-1] << (1 << (level - 1)));
  end

  always_ff @(posedge step_clk) begin
    accumulator <= accumulator_propagate[0] ^ {accumulator_generate[6][31:0], 1'b0};
  end

  // s1 = sat32(b1 x - a1 y + s2), s2 = b2 x - a2 y
  logic signed [31:0] state_one_saturated;

  assign state_one_saturated = (state_sum[32] == state_sum[31]) ? state_sum[31:0]
                             : {state_sum[32], {31{~state_sum[32]}}};

  always_ff @(posedge step_clk) begin
    state_sum    <= state_propagate[0] ^ {state_generate[6][31:0], 1'b0};
    // b2 x - a2 y stays within 2^30 + 2^29, so it needs no saturation.
    state_result <= {32'(feed_product) - back_product, state_one_saturated};
  end

  // ---------------------------------------------------------------------------
  // Held values
  // ---------------------------------------------------------------------------

  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (token_valid[STATE_LOAD]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_word       <= read_word[token_step[STATE_LOAD][1]];
    gaussian_delayed <= gaussian;
  end

  logic state_two_clk;

  clock_gate u_state_two_gate (
    .clk         (clk),
    .enable      (token_valid[SECOND_LOAD]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (state_two_clk)
  );

  always_ff @(posedge state_two_clk) begin
    state_two <= state_word[63:32];
  end

  // y = sat16((acc + 2^13) >>> 14), e = sat12((acc + 2^15) >>> 16)
  logic signed [32:0] output_rounded;
  logic signed [32:0] endpoint_rounded;
  logic signed [15:0] output_saturated;
  logic signed [11:0] endpoint_saturated;

  assign output_rounded     = (accumulator + 33'sd8192) >>> 14;
  assign endpoint_rounded   = (accumulator + 33'sd32768) >>> 16;
  assign output_saturated   = (output_rounded[32:15] == {18{output_rounded[32]}}) ? output_rounded[15:0]
                            : {output_rounded[32], {15{~output_rounded[32]}}};
  assign endpoint_saturated = (endpoint_rounded[32:11] == {22{endpoint_rounded[32]}}) ? endpoint_rounded[11:0]
                            : {endpoint_rounded[32], {11{~endpoint_rounded[32]}}};

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (token_valid[OUTPUT_LOAD]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    filter_output <= output_saturated;
  end

  // New endpoint word (e1, e): the I step also takes the old e1 of both
  // components from the endpoint read.
  logic in_phase_clk;
  logic quadrature_clk;

  clock_gate u_in_phase_gate (
    .clk         (clk),
    .enable      (token_valid[OUTPUT_LOAD] && !token_step[OUTPUT_LOAD][0]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (in_phase_clk)
  );

  clock_gate u_quadrature_gate (
    .clk         (clk),
    .enable      (token_valid[OUTPUT_LOAD] && token_step[OUTPUT_LOAD][0]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (quadrature_clk)
  );

  logic [35:0] endpoint_low;
  logic [11:0] endpoint_high;

  always_ff @(posedge in_phase_clk) begin
    endpoint_low <= {endpoint_saturated, read_word[token_step[OUTPUT_LOAD][1]][47:24]};
  end

  always_ff @(posedge quadrature_clk) begin
    endpoint_high <= endpoint_saturated;
  end

  assign endpoint_word = {endpoint_high, endpoint_low};

endmodule
