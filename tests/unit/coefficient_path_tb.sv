// ============================================================================
// coefficient_path_tb.sv : directed passes through fading_gen and corr_unit
// ============================================================================

`timescale 1ns / 1ps

module coefficient_path_tb #(
  parameter int TAPS = 8
);

  localparam int PASSES = 5;

  logic clk = 1'b0;
  logic clk_reset = 1'b1;

  always #0.5 clk = ~clk;

  logic               pass_start = 1'b0;
  logic [3:0]         pass_position = '0;
  logic               write_bank = 1'b0;
  logic [TAPS*80-1:0] biquad_coefficients;
  logic [63:0]        seed;
  logic               seed_pending = 1'b0;
  logic               seed_taken;
  logic               clear_done;
  logic               fading_busy;
  logic               fading_valid;
  logic [383:0]       fading_matrix;
  logic               fading_ready;
  logic               root_write_valid = 1'b0;
  logic [7:0]         root_write_address = '0;
  logic [47:0]        root_write_data = '0;
  logic               root_write_ready;
  logic               pass_done;
  logic [TAPS/2-1:0]  coef_write_enable;
  logic [5:0]         coef_write_address;
  logic [23:0]        coef_write_data;

  fading_gen #(.TAPS(TAPS)) u_fading (
    .clk                 (clk),
    .clk_reset           (clk_reset),
    .scan_en             (1'b0),
    .pass_start          (pass_start),
    .pass_position       (pass_position),
    .biquad_coefficients (biquad_coefficients),
    .seed                (seed),
    .seed_pending        (seed_pending),
    .seed_taken          (seed_taken),
    .clear_done          (clear_done),
    .fading_busy         (fading_busy),
    .fading_valid        (fading_valid),
    .fading_matrix       (fading_matrix),
    .fading_ready        (fading_ready)
  );

  corr_unit #(.TAPS(TAPS)) u_corr (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .scan_en            (1'b0),
    .pass_start         (pass_start),
    .write_bank         (write_bank),
    .root_write_valid   (root_write_valid),
    .root_write_address (root_write_address),
    .root_write_data    (root_write_data),
    .root_write_ready   (root_write_ready),
    .fading_valid       (fading_valid),
    .fading_matrix      (fading_matrix),
    .fading_ready       (fading_ready),
    .fading_busy        (fading_busy),
    .pass_done          (pass_done),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [47:0] roots [256];
  logic [63:0] even [256];
  logic [63:0] odd [256];
  logic [15:0] biquad [TAPS*5];
  logic [63:0] seed_file [1];
  string       folder;
  int          positions [PASSES] = '{7, 15, 0, 15, 3};
  int          writes_file;
  int          records_file;
  int          pass_number = 0;
  int          cycle = 0;
  int          failures = 0;
  logic        rewriting = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change at the falling edge only, so no bench assignment races the
  // gated registers.
  always @(negedge clk) begin
    if (seed_taken)
      seed_pending = 1'b0;
  end

  // Coefficient writes and fading handshake checks
  always @(posedge clk) begin
    if (|coef_write_enable) begin
      if ($countones(coef_write_enable) != 1) begin
        $display("FAIL several lanes enabled %b", coef_write_enable);
        failures++;
      end
      $fwrite(writes_file, "%0x %0x %0x %0x\n", pass_number, $clog2(coef_write_enable), coef_write_address,
              coef_write_data);
    end
    if (fading_ready && !fading_valid) begin
      $display("FAIL fading_ready without fading_valid at cycle %0d", cycle);
      failures++;
    end
  end

  // Four-state check: no control output unknown once reset has acted
  int known_checks = 0;

  always @(negedge clk) begin
    if (!clk_reset) begin
      known_checks++;
      // Reduction XOR is unknown when any bit is; Icarus 13 misjudges $isunknown
      // on this concatenation.
      if ((^{seed_taken, clear_done, fading_busy, fading_valid, fading_ready, root_write_ready, pass_done,
             coef_write_enable}) === 1'bx) begin
        if (failures < 5)
          $display("FAIL unknown control output at cycle %0d", cycle);
        failures++;
      end
    end
  end

  // Root writes at full rate during a pass, rewriting the same words
  int rewrite_index = 0;

  logic root_taken;

  always @(posedge clk) root_taken <= root_write_valid & root_write_ready;

  always @(negedge clk) begin
    if (rewriting) begin
      if (!root_write_valid || root_taken) begin
        root_write_valid   = 1'b1;
        root_write_address = 8'(rewrite_index % (16 * TAPS));
        root_write_data    = roots[rewrite_index % (16 * TAPS)];
        rewrite_index      = rewrite_index + 1;
      end
    end
  end

  task automatic write_root(input int address);
    root_write_valid   = 1'b1;
    root_write_address = 8'(address);
    root_write_data    = roots[address];
    @(negedge clk);
    while (!root_taken)
      @(negedge clk);
    root_write_valid = 1'b0;
  endtask

  task automatic dump_records(input int number);
    for (int address = 0; address < 256; address++) begin
      $fwrite(records_file, "%0x 0 %0x %0x\n", number, address, u_fading.u_state_even.u_macro.memory[address]);
      $fwrite(records_file, "%0x 1 %0x %0x\n", number, address, u_fading.u_state_odd.u_macro.memory[address]);
    end
  endtask

  initial begin
    int start_cycle;
    int clear_cycles;
    int pass_cycles;
    int longest_pass = 0;

    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    $readmemh({folder, "/roots.hex"}, roots);
    $readmemh({folder, "/even.hex"}, even);
    $readmemh({folder, "/odd.hex"}, odd);
    $readmemh({folder, "/biquad.hex"}, biquad);
    $readmemh({folder, "/seed.hex"}, seed_file);
    writes_file  = $fopen({folder, "/writes.log"}, "w");
    records_file = $fopen({folder, "/records.log"}, "w");
    for (int index = 0; index < TAPS * 5; index++)
      biquad_coefficients[16*index +: 16] = biquad[index];
    seed = seed_file[0];

    repeat (4) @(negedge clk);
    clk_reset = 1'b0;
    start_cycle = cycle;
    while (!clear_done)
      @(negedge clk);
    clear_cycles = cycle - start_cycle;
    $display("fading clear took %0d cycles", clear_cycles);
    if (clear_cycles > 512) begin
      $display("FAIL clear longer than 512 cycles");
      failures++;
    end

    // Cleared records read zero; then load random records through the back door.
    for (int address = 0; address < 240; address++) begin
      if (u_fading.u_state_even.u_macro.memory[address] !== 64'd0
          || u_fading.u_state_odd.u_macro.memory[address] !== 64'd0) begin
        $display("FAIL record %0d not cleared", address);
        failures++;
      end
      u_fading.u_state_even.u_macro.memory[address] = even[address];
      u_fading.u_state_odd.u_macro.memory[address] = odd[address];
    end

    for (int address = 0; address < 16 * TAPS; address++)
      write_root(address);
    seed_pending = 1'b1;
    @(negedge clk);

    for (int number = 0; number < PASSES; number++) begin
      pass_number   = number;
      pass_start    = 1'b1;
      pass_position = 4'(positions[number]);
      write_bank    = number[0];
      rewriting     = number == 2;
      start_cycle   = cycle;
      @(negedge clk);
      pass_start = 1'b0;
      while (!pass_done)
        @(negedge clk);
      rewriting = 1'b0;
      while (root_write_valid && !root_taken)
        @(negedge clk);
      root_write_valid = 1'b0;
      pass_cycles = cycle - start_cycle;
      if (pass_cycles > longest_pass)
        longest_pass = pass_cycles;
      $display("pass %0d position %0d took %0d cycles", number, positions[number], pass_cycles);
      if (pass_cycles > 1900) begin
        $display("FAIL pass longer than 1,900 cycles");
        failures++;
      end
      repeat (4) @(negedge clk);
      if (fading_busy || fading_valid) begin
        $display("FAIL fading generator not idle after the pass");
        failures++;
      end
      dump_records(number);
      repeat (20) @(negedge clk);
    end
    $fclose(writes_file);
    $fclose(records_file);
    $display("FIGURE pass_cycles %0d", longest_pass);
    $display("control outputs known in %0d cycles after reset", known_checks);
    if (failures == 0)
      $display("TESTBENCH DONE");
    else
      $display("TESTBENCH FAIL %0d", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("TESTBENCH FAIL watchdog");
    $finish;
  end

endmodule
