// ============================================================================
// lane_multiplier_tb.sv : lane multiplier against integer complex products
// ============================================================================

module lane_multiplier_tb;

  logic        clk = 1'b0;
  logic [23:0] coefficient;
  logic [23:0] sample;
  logic [29:0] product_re_sum;
  logic [29:0] product_re_carry;
  logic [29:0] product_im_sum;
  logic [29:0] product_im_carry;

  lane_multiplier dut (.*);

  // ==========================================================================
  // Checker
  // ==========================================================================
  // Operands enter every cycle and their product leaves two edges later, so
  // the expected values wait in a two-entry queue.
  logic [29:0] expected_re [2];
  logic [29:0] expected_im [2];
  logic        expected_live [2] = '{1'b0, 1'b0};
  longint      checks = 0;
  int          errors = 0;

  task automatic apply(input int hr, input int hi, input int xr, input int xi);
    coefficient = {12'(hi), 12'(hr)};
    sample      = {12'(xi), 12'(xr)};
    #1 clk = 1'b1;
    if (expected_live[1]) begin
      checks++;
      if (30'(product_re_sum + product_re_carry) !== expected_re[1]
          || 30'(product_im_sum + product_im_carry) !== expected_im[1]) begin
        errors++;
        if (errors <= 10)
          $display("mismatch: re %h im %h, expected %h %h",
                   30'(product_re_sum + product_re_carry), 30'(product_im_sum + product_im_carry),
                   expected_re[1], expected_im[1]);
      end
    end
    expected_re[1]   = expected_re[0];
    expected_im[1]   = expected_im[0];
    expected_live[1] = expected_live[0];
    expected_re[0]   = 30'(hr * xr - hi * xi);
    expected_im[0]   = 30'(hr * xi + hi * xr);
    expected_live[0] = 1'b1;
    #1 clk = 1'b0;
  endtask

  function automatic int full_scale(input int code);
    case (code)
      0:       return -2048;
      1:       return 2047;
      2:       return -2047;
      3:       return -1;
      4:       return 0;
      5:       return 1;
      6:       return 1024;
      default: return -1024;
    endcase
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    // Every coefficient against every sample, first through the hr digits and
    // then through the negated hi digits, each time into both products.
    for (int a = -2048; a < 2048; a++) begin
      for (int b = -2048; b < 2048; b++) begin
        apply(a, 0, b, -1 - b);
        apply(0, a, -1 - b, b);
      end
    end

    // Full-scale corners in all four operands
    for (int code = 0; code < 4096; code++) begin
      apply(full_scale(code & 7), full_scale((code >> 3) & 7),
            full_scale((code >> 6) & 7), full_scale((code >> 9) & 7));
    end

    // Random operands
    for (int n = 0; n < 1000000; n++) begin
      apply(int'($signed(12'($urandom))), int'($signed(12'($urandom))),
            int'($signed(12'($urandom))), int'($signed(12'($urandom))));
    end
    apply(0, 0, 0, 0);
    apply(0, 0, 0, 0);

    $display("lane_multiplier: %0d products checked, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
