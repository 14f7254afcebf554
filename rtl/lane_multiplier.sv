// ============================================================================
// lane_multiplier.sv : radix-4 Booth complex multiplier, carry-save output
// ============================================================================

module lane_multiplier (
  input  logic        clk,
  input  logic [23:0] coefficient,
  input  logic [23:0] sample,
  output logic [29:0] product_re_sum,
  output logic [29:0] product_re_carry,
  output logic [29:0] product_im_sum,
  output logic [29:0] product_im_carry
);

  typedef struct packed {
    logic [5:0] negative;
    logic [5:0] two;
    logic [5:0] one;
  } booth_digits;

  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
  } carry_save;

  // Sign-extension constant of all twelve rows, placed in the free high bits
  // of row 0. It must run to bit 29, because the two outputs sum to the
  // product only modulo 2^30, and a constant cut at bit 24 leaves the
  // accumulator 2^25 off whenever the vectors carry out of bit 24.
  localparam logic [29:0] SIGN_CONSTANT = 30'h3F55_6000;

  // ==========================================================================
  // Functions
  // ==========================================================================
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

  function automatic logic [29:0] booth_row(input logic        one,
                                            input logic        two,
                                            input logic        negative,
                                            input logic [11:0] multiplicand,
                                            input int          digit);
    logic [12:0] selected;
    logic [12:0] value;
    selected = ({13{one}} & {multiplicand[11], multiplicand})
             | ({13{two}} & {multiplicand, 1'b0});
    value    = selected ^ {13{negative}};
    return {17'b0, ~value[12], value[11:0]} << (2 * digit);
  endfunction

  function automatic carry_save compress(input logic [29:0] a,
                                         input logic [29:0] b,
                                         input logic [29:0] c);
    logic [29:0] majority;
    majority       = (a & b) | (a & c) | (b & c);
    compress.sum   = a ^ b ^ c;
    compress.carry = majority << 1;
  endfunction

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  // The coefficient is recoded before its register to shorten the product
  // stage.
  booth_digits coefficient_re_digits;
  booth_digits coefficient_im_digits;
  logic [11:0] sample_re;
  logic [11:0] sample_im;

  always_ff @(posedge clk) begin
    coefficient_re_digits <= booth_recode(coefficient[11:0]);
    coefficient_im_digits <= booth_recode(coefficient[23:12]);
    sample_re             <= sample[11:0];
    sample_im             <= sample[23:12];
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Part 0 is hr*xr - hi*xi, with the hi digits negated. Part 1 is
  // hr*xi + hi*xr.
  logic [11:0] first_multiplicand [2];
  logic [11:0] second_multiplicand [2];
  logic [5:0]  second_negative [2];
  logic [29:0] rows [2][13];

  assign first_multiplicand[0]  = sample_re;
  assign second_multiplicand[0] = sample_im;
  assign second_negative[0]     = ~coefficient_im_digits.negative;
  assign first_multiplicand[1]  = sample_im;
  assign second_multiplicand[1] = sample_re;
  assign second_negative[1]     = coefficient_im_digits.negative;

  // Each row's +1 for negation goes into the free low bits of the next row.
  // The two left over from the top rows are added into a short row of their
  // own.
  for (genvar part = 0; part < 2; part++) begin : g_rows
    assign rows[part][0] = booth_row(coefficient_re_digits.one[0], coefficient_re_digits.two[0],
                                     coefficient_re_digits.negative[0], first_multiplicand[part], 0)
                         | SIGN_CONSTANT;
    assign rows[part][6] = booth_row(coefficient_im_digits.one[0], coefficient_im_digits.two[0],
                                     second_negative[part][0], second_multiplicand[part], 0);

    for (genvar digit = 1; digit < 6; digit++) begin : g_digit
      assign rows[part][digit]     = booth_row(coefficient_re_digits.one[digit],
                                               coefficient_re_digits.two[digit],
                                               coefficient_re_digits.negative[digit],
                                               first_multiplicand[part], digit)
                                   | (30'(coefficient_re_digits.negative[digit-1]) << (2*digit - 2));
      assign rows[part][6 + digit] = booth_row(coefficient_im_digits.one[digit],
                                               coefficient_im_digits.two[digit],
                                               second_negative[part][digit],
                                               second_multiplicand[part], digit)
                                   | (30'(second_negative[part][digit-1]) << (2*digit - 2));
    end

    assign rows[part][12] = 30'({1'b0, coefficient_re_digits.negative[5]}
                              + {1'b0, second_negative[part][5]}) << 10;
  end

  // ==========================================================================
  // Compressor trees
  // ==========================================================================
  // Thirteen rows reduce to two in five levels of 3:2 compressors.
  logic [29:0] tree_sum [2];
  logic [29:0] tree_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [29:0] level1 [9];
    logic [29:0] level2 [6];
    logic [29:0] level3 [4];
    logic [29:0] level4 [3];

    assign {level1[0], level1[1]} = compress(rows[part][0], rows[part][1], rows[part][2]);
    assign {level1[2], level1[3]} = compress(rows[part][3], rows[part][4], rows[part][5]);
    assign {level1[4], level1[5]} = compress(rows[part][6], rows[part][7], rows[part][8]);
    assign {level1[6], level1[7]} = compress(rows[part][9], rows[part][10], rows[part][11]);
    assign level1[8]              = rows[part][12];

    assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    assign {level2[4], level2[5]} = compress(level1[6], level1[7], level1[8]);

    assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);

    assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    assign level4[2]              = level3[3];

    assign {tree_sum[part], tree_carry[part]} = compress(level4[0], level4[1], level4[2]);
  end

  // ==========================================================================
  // Multiplier-output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    product_re_sum   <= tree_sum[0];
    product_re_carry <= tree_carry[0];
    product_im_sum   <= tree_sum[1];
    product_im_carry <= tree_carry[1];
  end

endmodule
