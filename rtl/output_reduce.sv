// ============================================================================
// output_reduce.sv : lane sum, rounding, saturation and output register
// ============================================================================

module output_reduce #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 clk_reset,
  input  logic                 scan_en,
  input  logic                 window_open,
  input  logic [4:0]           window_cycle,
  input  logic [TAPS/2*30-1:0] lane_sums_re,
  input  logic [TAPS/2*30-1:0] lane_sums_im,
  output logic                 m_axis_tvalid,
  output logic [127:0]         m_axis_tdata
);

  localparam int LANES = TAPS / 2;

  localparam logic [29:0] ROUNDING = 30'h400;

  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
  } carry_save;

  function automatic carry_save compress(input logic [29:0] a,
                                         input logic [29:0] b,
                                         input logic [29:0] c);
    logic [29:0] majority;
    majority       = (a & b) | (a & c) | (b & c);
    compress.sum   = a ^ b ^ c;
    compress.carry = majority << 1;
  endfunction

  // The sum fits in 30 bits, so its rounded value fits in 19 and saturates to
  // 16.
  function automatic logic [15:0] saturate(input logic [18:0] rounded);
    if (rounded[18:15] == {4{rounded[15]}})
      return rounded[15:0];
    return rounded[18] ? 16'h8000 : 16'h7fff;
  endfunction

  // ==========================================================================
  // Phase
  // ==========================================================================
  // Antenna r of a window is summed at E_m + 33 + r and rounded at
  // E_m + 34 + r. Antenna 3 goes straight to the output register.
  logic [4:0] reduce_phase;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      reduce_phase  <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      reduce_phase  <= {reduce_phase[3:0], window_open & (window_cycle == 5'd31)};
      m_axis_tvalid <= reduce_phase[4];
    end
  end

  // ==========================================================================
  // Lane sum
  // ==========================================================================
  // The tree is built for five lanes. Lanes above LANES read zero and
  // synthesis removes their adders.
  logic [29:0] lane_re [5];
  logic [29:0] lane_im [5];

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane_input
    if (lane < LANES) begin : g_used
      assign lane_re[lane] = lane_sums_re[30*lane +: 30];
      assign lane_im[lane] = lane_sums_im[30*lane +: 30];
    end else begin : g_absent
      assign lane_re[lane] = '0;
      assign lane_im[lane] = '0;
    end
  end

  logic [29:0] level1_re [4];
  logic [29:0] level1_im [4];
  logic [29:0] level2_re [3];
  logic [29:0] level2_im [3];
  logic [29:0] lane_total_re_sum;
  logic [29:0] lane_total_re_carry;
  logic [29:0] lane_total_im_sum;
  logic [29:0] lane_total_im_carry;

  assign {level1_re[0], level1_re[1]} = compress(lane_re[0], lane_re[1], lane_re[2]);
  assign {level1_re[2], level1_re[3]} = compress(lane_re[3], lane_re[4], ROUNDING);
  assign {level2_re[0], level2_re[1]} = compress(level1_re[0], level1_re[1], level1_re[2]);
  assign level2_re[2]                 = level1_re[3];
  assign {lane_total_re_sum, lane_total_re_carry} = compress(level2_re[0], level2_re[1], level2_re[2]);

  assign {level1_im[0], level1_im[1]} = compress(lane_im[0], lane_im[1], lane_im[2]);
  assign {level1_im[2], level1_im[3]} = compress(lane_im[3], lane_im[4], ROUNDING);
  assign {level2_im[0], level2_im[1]} = compress(level1_im[0], level1_im[1], level1_im[2]);
  assign level2_im[2]                 = level1_im[3];
  assign {lane_total_im_sum, lane_total_im_carry} = compress(level2_im[0], level2_im[1], level2_im[2]);

  logic        reduce_clk;
  logic [29:0] reduce_re_sum;
  logic [29:0] reduce_re_carry;
  logic [29:0] reduce_im_sum;
  logic [29:0] reduce_im_carry;

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (|reduce_phase[3:0]),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_re_sum   <= lane_total_re_sum;
    reduce_re_carry <= lane_total_re_carry;
    reduce_im_sum   <= lane_total_im_sum;
    reduce_im_carry <= lane_total_im_carry;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================
  logic [29:0] total_re;
  logic [29:0] total_im;
  logic [15:0] result_re;
  logic [15:0] result_im;

  // Kogge-Stone adders. The prefix nodes are kept, because the mapper
  // otherwise trades the tree for a smaller adder that misses the clock once
  // placed.
  (* keep *) logic [29:0] re_generate [6];
  (* keep *) logic [29:0] re_propagate [6];
  (* keep *) logic [29:0] im_generate [6];
  (* keep *) logic [29:0] im_propagate [6];

  assign re_generate[0]  = reduce_re_sum & reduce_re_carry;
  assign re_propagate[0] = reduce_re_sum ^ reduce_re_carry;
  assign im_generate[0]  = reduce_im_sum & reduce_im_carry;
  assign im_propagate[0] = reduce_im_sum ^ reduce_im_carry;

  for (genvar level = 1; level < 6; level++) begin : g_prefix
    assign re_generate[level]  = re_generate[level-1]
                               | (re_propagate[level-1] & (re_generate[level-1] << (1 << (level - 1))));
    assign re_propagate[level] = re_propagate[level-1] & (re_propagate[level-1] << (1 << (level - 1)));
    assign im_generate[level]  = im_generate[level-1]
                               | (im_propagate[level-1] & (im_generate[level-1] << (1 << (level - 1))));
    assign im_propagate[level] = im_propagate[level-1] & (im_propagate[level-1] << (1 << (level - 1)));
  end

  assign total_re  = re_propagate[0] ^ {re_generate[5][28:0], 1'b0};
  assign total_im  = im_propagate[0] ^ {im_generate[5][28:0], 1'b0};
  assign result_re = saturate(total_re[29:11]);
  assign result_im = saturate(total_im[29:11]);

  // Antennas 0 to 2 shift in and wait for antenna 3.
  logic        antenna_clk;
  logic [31:0] antenna_result [3];

  clock_gate u_antenna_gate (
    .clk         (clk),
    .enable      (|reduce_phase[3:1]),
    .reset       (clk_reset),
    .test_enable (scan_en),
    .gated_clk   (antenna_clk)
  );

  always_ff @(posedge antenna_clk) begin
    antenna_result[2] <= {result_im, result_re};
    antenna_result[1] <= antenna_result[2];
    antenna_result[0] <= antenna_result[1];
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reduce_phase[4])
      m_axis_tdata <= {result_im, result_re, antenna_result[2], antenna_result[1], antenna_result[0]};
  end

endmodule
