// ============================================================================
// hinge_slice_tb.sv : self-checking top-level testbench of hinge_slice
// ============================================================================

`timescale 1ns / 100fs

module hinge_slice_tb;

  // ==========================================================================
  // Case files
  // ==========================================================================
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_OUTPUTS  = 8192;
  localparam int MAX_ERRORS   = 8;

  localparam logic [7:0] OP_VECTOR = 8'd1;
  localparam logic [7:0] OP_IDLE   = 8'd2;
  localparam logic [7:0] OP_FRAME  = 8'd3;
  localparam logic [7:0] OP_RESET  = 8'd4;
  localparam logic [7:0] OP_END    = 8'd6;

  logic [159:0] stimulus [MAX_COMMANDS];
  logic [131:0] expect_a [MAX_OUTPUTS];
  logic [131:0] expect_b [MAX_OUTPUTS];
  logic [31:0]  settings [16];

  string       test_name;
  string       case_path;
  int unsigned command_count;
  int unsigned output_count;
  int unsigned branches;
  int unsigned ring_phase;
  int unsigned case_period_ps;
  int unsigned latency_expected;
  int unsigned watchdog_ns;
  int unsigned options;
  logic [15:0] junk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  logic [95:0]  s_axis_tdata;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hinge_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int unsigned ring_mismatches;
  int unsigned ring_checked;

  ring_monitor u_ring_monitor (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_frame   (ring_in_frame),
    .in_data    (ring_in_data),
    .out_frame  (ring_out_frame),
    .out_data   (ring_out_data),
    .mismatches (ring_mismatches),
    .checked    (ring_checked)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int unsigned  errors;
  bit           finished;
  bit           loaded;
  bit           checking;
  real          period_ns;
  int           period_ps;

  int unsigned  clk_edge;
  int unsigned  accept_edges[$];
  logic [159:0] frame_queue[$];

  int unsigned  ring_edge;
  int unsigned  idle_words;
  int unsigned  words_left;
  logic [95:0]  frame_words;

  int unsigned  output_index;
  int unsigned  latency_measured;
  bit           latency_known;
  bit           hold_known;
  logic [127:0] last_data;
  bit           branch_a;
  bit           branch_b;
  int unsigned  first_output_edge;
  int unsigned  last_output_edge;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic fail(string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("BENCH ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Loading
  // ==========================================================================
  initial begin
    loaded = 0;
    errors = 0;
    finished = 0;
    checking = 0;
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    ring_in_frame = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $error("no test selected");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    case_path = {"tests/cases/bench/", test_name, "/"};
    for (int i = 0; i < 16; i++) begin
      settings[i] = '0;
    end
    $readmemh({case_path, "config.hex"}, settings);
    if (settings[0] != 32'd1) begin
      $display("cannot read %sconfig.hex", case_path);
      $display("BENCH FAIL");
      $error("missing case files");
      $finish;
    end
    command_count = settings[1];
    output_count = settings[2];
    branches = settings[3];
    ring_phase = settings[4];
    case_period_ps = settings[5];
    latency_expected = settings[6];
    watchdog_ns = settings[7];
    options = settings[8];
    junk = settings[9][15:0];
    $readmemh({case_path, "stim.hex"}, stimulus, 0, command_count - 1);
    $readmemh({case_path, "expect_a.hex"}, expect_a, 0, output_count - 1);
    if (branches > 1) begin
      $readmemh({case_path, "expect_b.hex"}, expect_b, 0, output_count - 1);
    end

    // The case timing was worked out for the specified clk period.
    if (period_ps != case_period_ps) begin
      $display("+period_ns=%0f is %0d ps; the cases were generated for %0d ps", period_ns, period_ps,
               case_period_ps);
      $display("BENCH FAIL");
      $error("clk period differs from the cases");
      $finish;
    end
    $display("run %s: %0d commands, %0d outputs, %0d branch(es)", test_name, command_count, output_count,
             branches);
    branch_a = 1;
    branch_b = branches > 1;
    loaded = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk rises 0.470 ns after time zero; ring_clk edges fall on half picoseconds,
  // so no two edges of the clocks ever coincide.
  initial begin
    wait (loaded);
    forever begin
      #((period_ps / 2) * 0.001);
      clk = 1;
      #((period_ps - period_ps / 2) * 0.001);
      clk = 0;
    end
  end

  initial begin
    wait (loaded);
    #(ring_phase * 0.0001);
    forever begin
      ring_clk = 1;
      #2.5;
      ring_clk = 0;
      #2.5;
    end
  end

  initial begin
    wait (loaded);
    #(watchdog_ns * 1.0);
    if (!finished) begin
      fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
      finish_run();
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================
  task automatic reset_pulse(logic [1:0] which, int unsigned delay_ticks, int unsigned low_ticks);
    #(delay_ticks * 0.0001);
    if (which[0]) begin
      rst_n = 0;
    end
    if (which[1]) begin
      ring_rst_n = 0;
    end
    #(low_ticks * 0.0001);
    if (which[0]) begin
      rst_n = 1;
      checking = 1;
    end
    if (which[1]) begin
      ring_rst_n = 1;
    end
  endtask

  // ==========================================================================
  // Stream process
  // ==========================================================================
  initial begin
    logic [159:0] command;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [95:0]  payload;

    clk_edge = 0;
    wait (loaded);
    @(negedge clk);
    for (int unsigned pc = 0; pc < command_count; pc++) begin
      command = stimulus[pc];
      op = command[7:0];
      argument = command[31:8];
      payload = command[127:32];
      case (op)
        OP_VECTOR: begin
          s_axis_tvalid = 1;
          s_axis_tdata = payload;
          if (argument[0]) begin
            accept_edges.push_back(clk_edge);
          end
          @(negedge clk);
          s_axis_tvalid = 0;
          s_axis_tdata = {$urandom, $urandom, $urandom};
        end
        OP_IDLE: begin
          repeat (argument) @(negedge clk);
        end
        OP_FRAME: begin
          frame_queue.push_back(command);
        end
        OP_RESET: begin
          // The forked task starts after this loop blocks, so it gets copies.
          automatic logic [1:0]  which = argument[1:0];
          automatic int unsigned delay_ticks = payload[31:0];
          automatic int unsigned low_ticks = payload[63:32];
          fork
            reset_pulse(which, delay_ticks, low_ticks);
          join_none
        end
        OP_END: begin
          repeat (argument) @(negedge clk);
          finish_run();
        end
        default: begin
          fail($sformatf("unknown command %h at line %0d", op, pc));
        end
      endcase
      if (finished) begin
        break;
      end
    end
    if (!finished) begin
      fail("stimulus ended without an end command");
      finish_run();
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  initial begin
    ring_edge = 0;
    idle_words = 1000;
    words_left = 0;
    frame_words = '0;
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
  end

  always @(negedge ring_clk) begin
    logic [159:0] command;

    if (words_left > 0) begin
      ring_in_frame = 1;
      ring_in_data = frame_words[15:0];
      frame_words = frame_words >> 16;
      words_left = words_left - 1;
      idle_words = 0;
    end else if (frame_queue.size() > 0 && idle_words >= int'(frame_queue[0][31:28])) begin
      command = frame_queue.pop_front();
      ring_in_frame = 1;
      ring_in_data = command[23:8];
      frame_words = command[127:32];
      words_left = command[27:24];
      idle_words = 0;
      if (ring_edge != command[159:128]) begin
        fail($sformatf("frame %h sent at ring edge %0d, generated for %0d", command[23:8], ring_edge,
                       command[159:128]));
      end
    end else begin
      ring_in_frame = 0;
      if (options[1]) begin
        junk = {junk[14:0], junk[15] ^ junk[13] ^ junk[12] ^ junk[10]};
        ring_in_data = junk;
      end else begin
        ring_in_data = '0;
      end
      idle_words = idle_words + 1;
    end
  end

  // ==========================================================================
  // Stream output check
  // ==========================================================================
  initial begin
    output_index = 0;
    latency_measured = 0;
    latency_known = 0;
    hold_known = 0;
    last_data = '0;
    first_output_edge = 0;
    last_output_edge = 0;
  end

  function automatic bit output_matches(logic [131:0] expected, logic [127:0] actual);
    return expected[128] || expected[127:0] === actual;
  endfunction

  always @(posedge clk) begin
    int unsigned edge_now;
    int unsigned accepted;
    int unsigned latency;

    edge_now = clk_edge;
    clk_edge = clk_edge + 1;
    if (checking && !finished) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid unknown at clk edge %0d", edge_now));
      end else if (m_axis_tvalid) begin
        if (accept_edges.size() == 0) begin
          fail($sformatf("m_axis_tvalid at clk edge %0d with no vector outstanding", edge_now));
        end else begin
          accepted = accept_edges.pop_front();
          latency = edge_now - accepted;
          if (!latency_known) begin
            latency_known = 1;
            latency_measured = latency;
            first_output_edge = edge_now;
          end
          last_output_edge = edge_now;
          if (latency != latency_measured) begin
            fail($sformatf("output %0d: latency %0d cycles, earlier %0d", output_index, latency,
                           latency_measured));
          end else if (latency != latency_expected) begin
            fail($sformatf("output %0d: latency %0d cycles, specified %0d", output_index, latency,
                           latency_expected));
          end
          if (output_index >= output_count) begin
            fail($sformatf("output %0d at clk edge %0d is more than the %0d expected", output_index,
                           edge_now, output_count));
          end else begin
            branch_a = branch_a && output_matches(expect_a[output_index], m_axis_tdata);
            branch_b = branch_b && output_matches(expect_b[output_index], m_axis_tdata);
            if (!branch_a && !branch_b) begin
              fail($sformatf("output %0d (vector accepted at clk edge %0d): got %h, expected %h%s",
                             output_index, accepted, m_axis_tdata, expect_a[output_index][127:0],
                             branches > 1 ? $sformatf(" or %h", expect_b[output_index][127:0]) : ""));
              branch_a = 1;
              branch_b = branches > 1;
            end
          end
          output_index = output_index + 1;
          last_data = m_axis_tdata;
          hold_known = 1;
        end
      end else begin
        if (accept_edges.size() > 0 && accept_edges[0] + latency_expected < edge_now) begin
          fail($sformatf("no output for the vector accepted at clk edge %0d", accept_edges[0]));
          void'(accept_edges.pop_front());
        end
        if (hold_known && m_axis_tdata !== last_data) begin
          fail($sformatf("m_axis_tdata changed at clk edge %0d with m_axis_tvalid low", edge_now));
          last_data = m_axis_tdata;
        end
      end
    end
    if (!rst_n) begin
      hold_known = 0;
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    int unsigned span;
    int unsigned intervals;

    if (finished) begin
      return;
    end
    finished = 1;
    if (output_index != output_count) begin
      errors = errors + 1;
      $display("BENCH ERROR: %0d outputs seen, %0d expected", output_index, output_count);
    end
    if (ring_mismatches > 0) begin
      errors = errors + 1;
      $display("BENCH ERROR: %0d ring_out mismatches in %0d words", ring_mismatches, ring_checked);
    end
    if (ring_checked == 0) begin
      errors = errors + 1;
      $display("BENCH ERROR: ring_out was never checked");
    end
    if (latency_known) begin
      $display("FIGURE latency_cycles %0d", latency_measured);
    end
    if (options[0] && output_index > 1) begin
      span = last_output_edge - first_output_edge;
      intervals = output_index - 1;
      if (span % intervals == 0) begin
        $display("FIGURE vector_cycles %0d", span / intervals);
      end else begin
        $display("FIGURE vector_cycles %0.3f", real'(span) / real'(intervals));
      end
    end
    $display("run %s: %0d outputs checked, %0d ring words checked, %0d clk edges", test_name, output_index,
             ring_checked, clk_edge);
    if (branches > 1) begin
      $display("allowed outcome matched: %s", branch_a && branch_b ? "both" : (branch_a ? "first" : "second"));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d error(s)", test_name, errors);
    end
    $finish(0);
  endtask

endmodule
