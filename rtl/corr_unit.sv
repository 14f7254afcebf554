// ============================================================================
// corr_unit.sv : Kronecker coefficient pass with one complex MAC
// ============================================================================

module corr_unit #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              clk_reset,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic              write_bank,
  input  logic              root_write_valid,
  input  logic [7:0]        root_write_address,
  input  logic [47:0]       root_write_data,
  output logic              root_write_ready,
  input  logic              fading_valid,
  input  logic [383:0]      fading_matrix,
  output logic              fading_ready,
  input  logic              fading_busy,
  output logic              pass_done,
  output logic [TAPS/2-1:0] coef_write_enable,
  output logic [5:0]        coef_write_address,
  output logic [23:0]       coef_write_data
);

  localparam int LANES = TAPS / 2;

  // Sign extension of the six Booth rows of a product, modulo 2^42, the
  // accumulator width. Row 0 carries its own extension, so the constant
  // starts at bit 30 and fits in the free high bits of row 1.
  localparam logic [41:0] SIGN_CONSTANT = 42'h3D5_4000_0000;

  typedef struct packed {
    logic [5:0] negative;
    logic [5:0] two;
    logic [5:0] one;
  } booth_digits;

  typedef struct packed {
    logic [41:0] sum;
    logic [41:0] carry;
  } carry_save;

  // ===========================================================================
  // Functions
  // ===========================================================================

  function automatic booth_digits booth_recode(input logic [11:0] value);
    logic [12:0] padded;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  negative;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      one[digit]      = padded[2*digit+1] ^ padded[2*digit];
      two[digit]      = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                      | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
      negative[digit] = padded[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  function automatic carry_save compress(input logic [41:0] a,
                                         input logic [41:0] b,
                                         input logic [41:0] c);
    logic [41:0] majority;
    majority       = (a & b) | (a & c) | (b & c);
    compress.sum   = a ^ b ^ c;
    compress.carry = majority << 1;
  endfunction

  // Root times term as two rows whose sum, plus the +1 of a negative top
  // digit at bit 10, is the product modulo 2^42. That +1 is added with the
  // complex sum, because no row has bit 10 free.
  function automatic carry_save booth_product(input booth_digits digits,
                                              input logic [26:0] term);
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  negative;
    logic [27:0] selected;
    logic [27:0] value;
    logic [41:0] rows [6];
    carry_save   upper;
    carry_save   lower;
    carry_save   merged;

    one      = digits.one;
    two      = digits.two;
    negative = digits.negative;
    for (int digit = 0; digit < 6; digit++) begin
      selected = ({28{one[digit]}} & {term[26], term}) | ({28{two[digit]}} & {term, 1'b0});
      value    = selected ^ {28{negative[digit]}};
      if (digit == 0)
        rows[digit] = 42'({~value[27], value[27], value});
      else
        rows[digit] = (42'({~value[27], value[26:0]}) << (2 * digit))
                    | (42'(negative[digit-1]) << (2 * digit - 2));
    end
    rows[1] = rows[1] | SIGN_CONSTANT;

    lower  = compress(rows[0], rows[1], rows[2]);
    upper  = compress(rows[3], rows[4], rows[5]);
    merged = compress(lower.sum, lower.carry, upper.sum);
    return compress(merged.sum, merged.carry, upper.carry);
  endfunction

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // A tap takes 128 cycles in eight blocks of four 4-MAC groups. Product
  // blocks form a column of P = G x T and coefficient blocks a column of
  // C = R x P, in the order P0 P1 C0 P2 C1 P3 C2 C3, so two P columns are
  // held at a time and G is free from cycle 96.
  logic       pass_active;
  logic       issuing;
  logic       bank;
  logic [3:0] tap;
  logic [6:0] tap_cycle;
  logic       issue;
  logic       last_issue;
  logic       pipeline_empty;
  logic       finished;

  assign issue      = issuing & ((tap_cycle != 7'd0) | fading_valid);
  assign last_issue = issue & (tap_cycle == 7'd127) & (tap == 4'(TAPS - 1));
  assign finished   = pass_active & ~issuing & pipeline_empty & ~fading_busy;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      pass_active <= 1'b0;
      issuing     <= 1'b0;
      pass_done   <= 1'b0;
    end else begin
      if (pass_start)
        pass_active <= 1'b1;
      else if (finished)
        pass_active <= 1'b0;
      if (pass_start)
        issuing <= 1'b1;
      else if (last_issue)
        issuing <= 1'b0;
      pass_done <= finished;
    end
  end

  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (pass_start | issue),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (pass_start) begin
      bank      <= write_bank;
      tap       <= '0;
      tap_cycle <= '0;
    end else begin
      tap_cycle <= tap_cycle + 7'd1;
      if (tap_cycle == 7'd127)
        tap <= tap + 4'd1;
    end
  end

  // Block order P0 P1 C0 P2 C1 P3 C2 C3
  logic       issued_product;
  logic [1:0] issued_column;

  always_comb begin
    case (tap_cycle[6:4])
      3'd0: {issued_product, issued_column} = {1'b1, 2'd0};
      3'd1: {issued_product, issued_column} = {1'b1, 2'd1};
      3'd2: {issued_product, issued_column} = {1'b0, 2'd0};
      3'd3: {issued_product, issued_column} = {1'b1, 2'd2};
      3'd4: {issued_product, issued_column} = {1'b0, 2'd1};
      3'd5: {issued_product, issued_column} = {1'b1, 2'd3};
      3'd6: {issued_product, issued_column} = {1'b0, 2'd2};
      default: {issued_product, issued_column} = {1'b0, 2'd3};
    endcase
  end

  // Stage s holds the MAC issued s cycles earlier: whether it forms P, the
  // column t, the row (v of P, r of C), the term within the group and the tap.
  logic [6:1] control_valid;
  logic       control_product [1:6];
  logic [1:0] control_column [1:6];
  logic [1:0] control_row [1:6];
  logic [1:0] control_term [1:6];
  logic [3:0] control_tap [1:6];

  always_ff @(posedge clk) begin
    if (clk_reset)
      control_valid <= '0;
    else
      control_valid <= {control_valid[5:1], issue};
  end

  always_ff @(posedge clk) begin
    control_product[1] <= issued_product;
    control_column[1]  <= issued_column;
    control_row[1]     <= tap_cycle[3:2];
    control_term[1]    <= tap_cycle[1:0];
    control_tap[1]     <= tap;
    for (int stage = 2; stage <= 6; stage++) begin
      control_product[stage] <= control_product[stage-1];
      control_column[stage]  <= control_column[stage-1];
      control_row[stage]     <= control_row[stage-1];
      control_term[stage]    <= control_term[stage-1];
      control_tap[stage]     <= control_tap[stage-1];
    end
  end

  assign pipeline_empty = (control_valid == '0) & (coef_write_enable == '0);

  // ===========================================================================
  // Roots memory
  // ===========================================================================

  // Each group reads its two root words in its first two cycles. Root writes
  // from the configuration take the other cycles, so the pass length does not
  // depend on them.
  logic        root_read;
  logic        root_write;
  logic [7:0]  root_read_address;
  logic [63:0] root_word;

  assign root_read         = issue & ~tap_cycle[1];
  assign root_write_ready  = ~(issuing & ~tap_cycle[1]);
  assign root_write        = root_write_valid & root_write_ready;
  assign root_read_address = {tap, ~issued_product, issued_product ? issued_column : tap_cycle[3:2], tap_cycle[0]};

  sram_256x64 u_roots (
    .clk          (clk),
    .chip_enable  (root_read | root_write),
    .write_enable (root_write),
    .address      (root_read ? root_read_address : root_write_address),
    .write_data   ({16'h0000, root_write_data}),
    .read_data    (root_word)
  );

  logic [47:0] root_pair [2];

  for (genvar half = 0; half < 2; half++) begin : g_root_pair
    logic        pair_clk;
    logic [47:0] pair_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (control_valid[1] && control_term[1] == 2'(half)),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_value <= root_word[47:0];
    end

    assign root_pair[half] = pair_value;
  end

  // ===========================================================================
  // MAC pipeline
  // ===========================================================================

  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pass_active),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Operands: a root entry, recoded for the multiplier, and a 27-bit entry
  // of G or of the P column
  logic        [53:0] product_column [2][4];
  logic        [23:0] root_entry;
  logic        [23:0] fading_entry;
  booth_digits        root_re;
  booth_digits        root_im;
  logic signed [26:0] term_re;
  logic signed [26:0] term_im;

  assign root_entry   = root_pair[control_term[2][1]][24*control_term[2][0] +: 24];
  assign fading_entry = fading_matrix[24*{control_row[2], control_term[2]} +: 24];
  assign fading_ready = control_valid[2] & control_product[2] & (control_column[2] == 2'd3)
                      & (control_row[2] == 2'd3) & (control_term[2] == 2'd3);

  always_ff @(posedge pipeline_clk) begin
    root_re <= booth_recode(root_entry[11:0]);
    root_im <= booth_recode(root_entry[23:12]);
    if (control_product[2]) begin
      term_re <= 27'($signed(fading_entry[11:0]));
      term_im <= 27'($signed(fading_entry[23:12]));
    end else begin
      term_re <= product_column[control_column[2][0]][control_term[2]][26:0];
      term_im <= product_column[control_column[2][0]][control_term[2]][53:27];
    end
  end

  // Partial products in carry-save form
  carry_save re_re;
  carry_save im_im;
  carry_save re_im;
  carry_save im_re;
  logic      root_re_negative;
  logic      root_im_negative;

  always_ff @(posedge pipeline_clk) begin
    re_re            <= booth_product(root_re, term_re);
    im_im            <= booth_product(root_im, term_im);
    re_im            <= booth_product(root_re, term_im);
    im_re            <= booth_product(root_im, term_re);
    root_re_negative <= root_re.negative[5];
    root_im_negative <= root_im.negative[5];
  end

  // Complex sum in carry-save form. The two rows of im x im are subtracted
  // as their complements plus one each, and the +1 of each top digit goes
  // into the correction row.
  carry_save   complex_re;
  carry_save   complex_im;
  logic [41:0] correction_re;
  logic [41:0] correction_im;
  carry_save   real_upper;
  carry_save   real_merged;
  carry_save   imaginary_upper;
  carry_save   imaginary_merged;

  assign correction_re = 42'd2 + (42'(root_re_negative) << 10) - (42'(root_im_negative) << 10);
  assign correction_im = (42'(root_re_negative) << 10) + (42'(root_im_negative) << 10);

  assign real_upper       = compress(re_re.sum, re_re.carry, ~im_im.sum);
  assign real_merged      = compress(real_upper.sum, real_upper.carry, ~im_im.carry);
  assign imaginary_upper  = compress(re_im.sum, re_im.carry, im_re.sum);
  assign imaginary_merged = compress(imaginary_upper.sum, imaginary_upper.carry, im_re.carry);

  always_ff @(posedge pipeline_clk) begin
    complex_re <= compress(real_merged.sum, real_merged.carry, correction_re);
    complex_im <= compress(imaginary_merged.sum, imaginary_merged.carry, correction_im);
  end

  // Accumulate four products; the first of a group starts from zero.
  logic signed [41:0] accumulator_re;
  logic signed [41:0] accumulator_im;
  logic               first_term;
  carry_save          accumulate_re;
  carry_save          accumulate_im;

  assign first_term    = control_term[5] == 2'd0;
  assign accumulate_re = compress(first_term ? 42'd0 : accumulator_re, complex_re.sum, complex_re.carry);
  assign accumulate_im = compress(first_term ? 42'd0 : accumulator_im, complex_im.sum, complex_im.carry);

  // Kogge-Stone adders for the accumulators. The prefix nodes are kept,
  // because the mapper otherwise trades the tree for a smaller adder that
  // misses the clock once placed.
  (* keep *) logic [41:0] re_generate [7];
  (* keep *) logic [41:0] re_propagate [7];
  (* keep *) logic [41:0] im_generate [7];
  (* keep *) logic [41:0] im_propagate [7];

  assign re_generate[0]  = accumulate_re.sum & accumulate_re.carry;
  assign re_propagate[0] = accumulate_re.sum ^ accumulate_re.carry;
  assign im_generate[0]  = accumulate_im.sum & accumulate_im.carry;
  assign im_propagate[0] = accumulate_im.sum ^ accumulate_im.carry;

  for (genvar level = 1; level < 7; level++) begin : g_prefix
    assign re_generate[level]  = re_generate[level-1]
                               | (re_propagate[level-1] & (re_generate[level-1] << (1 << (level - 1))));
    assign re_propagate[level] = re_propagate[level-1] & (re_propagate[level-1] << (1 << (level - 1)));
    assign im_generate[level]  = im_generate[level-1]
                               | (im_propagate[level-1] & (im_generate[level-1] << (1 << (level - 1))));
    assign im_propagate[level] = im_propagate[level-1] & (im_propagate[level-1] << (1 << (level - 1)));
  end

  always_ff @(posedge pipeline_clk) begin
    accumulator_re <= re_propagate[0] ^ {re_generate[6][40:0], 1'b0};
    accumulator_im <= im_propagate[0] ^ {im_generate[6][40:0], 1'b0};
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  logic group_done;

  assign group_done = control_valid[6] & (control_term[6] == 2'd3);

  // P column buffers
  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic        entry_clk;
      logic [53:0] entry_value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_done && control_product[6] && control_column[6][0] == 1'(column)
                      && control_row[6] == 2'(row)),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= {accumulator_im[26:0], accumulator_re[26:0]};
      end

      assign product_column[column][row] = entry_value;
    end
  end

  // h = sat12((C + 2^21) >>> 22)
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic        [11:0] coefficient_re;
  logic        [11:0] coefficient_im;
  logic               coefficient_ready;

  assign rounded_re     = 20'((accumulator_re >>> 22) + 42'(accumulator_re[21]));
  assign rounded_im     = 20'((accumulator_im >>> 22) + 42'(accumulator_im[21]));
  assign coefficient_re = (rounded_re[19:11] == {9{rounded_re[19]}}) ? rounded_re[11:0]
                        : {rounded_re[19], {11{~rounded_re[19]}}};
  assign coefficient_im = (rounded_im[19:11] == {9{rounded_im[19]}}) ? rounded_im[11:0]
                        : {rounded_im[19], {11{~rounded_im[19]}}};
  assign coefficient_ready = group_done & ~control_product[6];

  logic coefficient_clk;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_ready),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  // Lane k/2 word 16 (k mod 2) + 4t + r of the bank being written
  always_ff @(posedge coefficient_clk) begin
    coef_write_data    <= {coefficient_im, coefficient_re};
    coef_write_address <= {bank, control_tap[6][0], control_column[6], control_row[6]};
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      coef_write_enable <= '0;
    else
      coef_write_enable <= coefficient_ready ? LANES'(1) << control_tap[6][3:1] : '0;
  end

endmodule
