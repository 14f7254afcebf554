// ============================================================================
// conv_lane.sv : two-tap complex multiply-accumulate lane
// ============================================================================

module conv_lane (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         scan_en,
  input  logic         window_open,
  input  logic [4:0]   window_cycle,
  input  logic         read_bank,
  input  logic         coefficients_valid,
  input  logic         coef_write_enable,
  input  logic [5:0]   coef_write_address,
  input  logic [23:0]  coef_write_data,
  input  logic [95:0]  input_data,
  input  logic [95:0]  tap_data,
  input  logic         bypass_tap_0,
  input  logic         load_tap_0,
  input  logic         load_tap_1,
  output logic [29:0]  lane_out_re,
  output logic [29:0]  lane_out_im
);

  logic pipeline_clk;
  logic tap_0_clk;
  logic tap_1_clk;
  logic result_clk;

  // ==========================================================================
  // Coefficient memory
  // ==========================================================================
  logic [63:0] coefficient_word;

  regfile_64x64 u_coefficients (
    .clk           (clk),
    .read_enable   (window_open),
    .read_address  ({read_bank, window_cycle}),
    .read_data     (coefficient_word),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    ({40'b0, coef_write_data})
  );

  // ==========================================================================
  // Tap registers
  // ==========================================================================
  logic [95:0] tap_register_0;
  logic [95:0] tap_register_1;

  clock_gate u_tap_0_gate (
    .clk         (clk),
    .enable      (bypass_tap_0 | load_tap_0),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (tap_0_clk)
  );

  always_ff @(posedge tap_0_clk) begin
    tap_register_0 <= bypass_tap_0 ? input_data : tap_data;
  end

  clock_gate u_tap_1_gate (
    .clk         (clk),
    .enable      (load_tap_1),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (tap_1_clk)
  );

  always_ff @(posedge tap_1_clk) begin
    tap_register_1 <= tap_data;
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  // The gate stays open from the first coefficient read to the last final
  // visit, three edges after the window closes.
  logic       operand_live;
  logic [2:0] operand_select;
  logic       product_first;
  logic       product_final;
  logic       accumulate_final;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (window_open | operand_live | product_final | accumulate_final),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (clk_reset) begin
      operand_live     <= 1'b0;
      product_final    <= 1'b0;
      accumulate_final <= 1'b0;
    end else begin
      operand_live     <= window_open;
      product_final    <= operand_live & (operand_select == 3'd7);
      accumulate_final <= product_final;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    operand_select <= window_cycle[4:2];
    product_first  <= operand_select == 3'd0;
  end

  // ==========================================================================
  // Operands and multiplier
  // ==========================================================================
  logic [23:0] coefficient;
  logic [23:0] sample;
  logic [29:0] product_re_sum;
  logic [29:0] product_re_carry;
  logic [29:0] product_im_sum;
  logic [29:0] product_im_carry;

  assign coefficient = coefficients_valid ? coefficient_word[23:0] : '0;
  assign sample      = operand_select[2] ? tap_register_1[24*operand_select[1:0] +: 24]
                                         : tap_register_0[24*operand_select[1:0] +: 24];

  lane_multiplier u_multiplier (
    .clk              (pipeline_clk),
    .coefficient      (coefficient),
    .sample           (sample),
    .product_re_sum   (product_re_sum),
    .product_re_carry (product_re_carry),
    .product_im_sum   (product_im_sum),
    .product_im_carry (product_im_carry)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  // Four stages rotate once per cycle, so acc[3] holds the same antenna's sum
  // from four visits before. The clear for a first visit is applied as acc[3]
  // is loaded, a cycle ahead of the add, to keep it off the adder's path.
  logic [29:0] acc_re [4];
  logic [29:0] acc_im [4];
  logic [29:0] row_sum_re;
  logic [29:0] row_sum_im;
  logic [29:0] row_carry_re;
  logic [29:0] row_carry_im;
  logic [28:0] majority_re;
  logic [28:0] majority_im;
  logic [29:0] total_re;
  logic [29:0] total_im;

  assign row_sum_re   = acc_re[3] ^ product_re_sum ^ product_re_carry;
  assign majority_re  = (acc_re[3][28:0] & product_re_sum[28:0])
                      | (acc_re[3][28:0] & product_re_carry[28:0])
                      | (product_re_sum[28:0] & product_re_carry[28:0]);
  assign row_carry_re = {majority_re, 1'b0};

  assign row_sum_im   = acc_im[3] ^ product_im_sum ^ product_im_carry;
  assign majority_im  = (acc_im[3][28:0] & product_im_sum[28:0])
                      | (acc_im[3][28:0] & product_im_carry[28:0])
                      | (product_im_sum[28:0] & product_im_carry[28:0]);
  assign row_carry_im = {majority_im, 1'b0};

  // Kogge-Stone adders. The prefix nodes are kept, because the mapper
  // otherwise trades the tree for a smaller adder that misses the clock
  // between the fixed register columns.
  (* keep *) logic [29:0] re_generate [6];
  (* keep *) logic [29:0] re_propagate [6];
  (* keep *) logic [29:0] im_generate [6];
  (* keep *) logic [29:0] im_propagate [6];

  assign re_generate[0]  = row_sum_re & row_carry_re;
  assign re_propagate[0] = row_sum_re ^ row_carry_re;
  assign im_generate[0]  = row_sum_im & row_carry_im;
  assign im_propagate[0] = row_sum_im ^ row_carry_im;

  for (genvar level = 1; level < 6; level++) begin : g_prefix
    assign re_generate[level]  = re_generate[level-1]
                               | (re_propagate[level-1] & (re_generate[level-1] << (1 << (level - 1))));
    assign re_propagate[level] = re_propagate[level-1] & (re_propagate[level-1] << (1 << (level - 1)));
    assign im_generate[level]  = im_generate[level-1]
                               | (im_propagate[level-1] & (im_generate[level-1] << (1 << (level - 1))));
    assign im_propagate[level] = im_propagate[level-1] & (im_propagate[level-1] << (1 << (level - 1)));
  end

  assign total_re = re_propagate[0] ^ {re_generate[5][28:0], 1'b0};
  assign total_im = im_propagate[0] ^ {im_generate[5][28:0], 1'b0};

  always_ff @(posedge pipeline_clk) begin
    acc_re[0] <= total_re;
    acc_im[0] <= total_im;
    acc_re[1] <= acc_re[0];
    acc_im[1] <= acc_im[0];
    acc_re[2] <= acc_re[1];
    acc_im[2] <= acc_im[1];
    acc_re[3] <= product_first ? '0 : acc_re[2];
    acc_im[3] <= product_first ? '0 : acc_im[2];
  end

  // ==========================================================================
  // Lane output register
  // ==========================================================================
  // The final visits load antenna 0 to 3 on four successive edges, and the
  // reduction takes each one in the cycle after.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulate_final),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    lane_out_re <= total_re;
    lane_out_im <= total_im;
  end

endmodule
