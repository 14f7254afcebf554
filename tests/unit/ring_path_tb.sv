// ============================================================================
// ring_path_tb.sv : ring frames into the configuration registers
// ============================================================================

`timescale 1ps / 1ps

module ring_path_tb;

  localparam int TAPS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #470 clk = ~clk;
  always #2503 ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Reset synchronizers as in the top
  // ---------------------------------------------------------------------------

  logic clk_reset_n;
  logic ring_reset_n;
  logic clk_ring_reset_n;
  logic ring_clk_reset_n;
  logic clk_reset;
  logic ring_reset;
  logic clk_flush;
  logic ring_flush;

  sync_2ff u_clk_reset_sync (.clk(clk), .clear(1'b0), .d(rst_n), .q(clk_reset_n));
  sync_2ff u_ring_reset_sync (.clk(ring_clk), .clear(1'b0), .d(ring_rst_n), .q(ring_reset_n));
  sync_2ff u_clk_ring_reset_sync (.clk(clk), .clear(1'b0), .d(ring_rst_n), .q(clk_ring_reset_n));
  sync_2ff u_ring_clk_reset_sync (.clk(ring_clk), .clear(1'b0), .d(rst_n), .q(ring_clk_reset_n));

  assign clk_reset  = ~clk_reset_n;
  assign ring_reset = ~ring_reset_n;
  assign clk_flush  = clk_reset | ~clk_ring_reset_n;
  assign ring_flush = ring_reset | ~ring_clk_reset_n;

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  logic [15:0]        ring_in_data = '0;
  logic               ring_in_frame = 1'b0;
  logic [15:0]        ring_out_data;
  logic               ring_out_frame;
  logic               write_valid;
  logic [11:0]        write_address;
  logic [47:0]        write_data;
  logic               read_valid;
  logic [11:0]        read_address;
  logic [47:0]        read_data;
  logic               read_ready;
  logic               hold;
  logic [TAPS*9-1:0]  delays;
  logic [TAPS*80-1:0] biquad_coefficients;
  logic [63:0]        seed;
  logic               seed_pending;
  logic               seed_taken = 1'b0;
  logic               root_write_valid;
  logic [7:0]         root_write_address;
  logic [47:0]        root_write_data;
  logic               root_write_ready = 1'b0;

  ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_flush     (ring_flush),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  config_fifo u_config_fifo (
    .ring_clk      (ring_clk),
    .ring_flush    (ring_flush),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .clk           (clk),
    .clk_flush     (clk_flush),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_ready    (read_ready)
  );

  config_regs #(.TAPS(TAPS)) u_config_regs (
    .clk                 (clk),
    .clk_reset           (clk_reset),
    .scan_en             (1'b0),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_ready          (read_ready),
    .hold                (hold),
    .delays              (delays),
    .biquad_coefficients (biquad_coefficients),
    .seed                (seed),
    .seed_pending        (seed_pending),
    .seed_taken          (seed_taken),
    .root_write_valid    (root_write_valid),
    .root_write_address  (root_write_address),
    .root_write_data     (root_write_data),
    .root_write_ready    (root_write_ready)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // ---------------------------------------------------------------------------
  // Forwarding model: every word one ring_clk later, header hop minus one,
  // nothing until a word outside a frame is seen after the third edge
  // ---------------------------------------------------------------------------

  int          edges_since_reset = 0;
  logic        model_armed = 1'b0;
  logic        previous_frame = 1'b0;
  logic [15:0] expected_data = '0;
  logic        expected_frame = 1'b0;

  // The reset reaches the interface through its two-flop synchronizer, so the
  // model takes the synchronized reset as sampled before each edge, and counts
  // the edges that sample ring_rst_n high to check the restart rule.
  logic reset_before_edge = 1'b1;

  always @(negedge ring_clk) reset_before_edge = ring_reset;

  always @(posedge ring_clk) begin
    logic forward;
    if (!ring_rst_n)
      edges_since_reset = 0;
    else
      edges_since_reset++;
    if (reset_before_edge !== 1'b0) begin
      model_armed    = 1'b0;
      expected_frame = 1'b0;
      expected_data  = '0;
      previous_frame = 1'b0;
    end else begin
      forward = model_armed | ~ring_in_frame;
      if (forward && !model_armed && edges_since_reset < 3)
        fail("ring restarted before the third edge after ring_rst_n rose");
      if (forward && ring_in_frame && !previous_frame)
        expected_data = {ring_in_data[15:12] - 4'd1, ring_in_data[11:0]};
      else
        expected_data = forward ? ring_in_data : '0;
      expected_frame = forward & ring_in_frame;
      previous_frame = expected_frame;
      model_armed    = forward;
    end
  end

  always @(negedge ring_clk) begin
    checks++;
    if (ring_out_frame !== expected_frame || ring_out_data !== expected_data)
      fail($sformatf("forwarding: out %b %h, expected %b %h", ring_out_frame, ring_out_data,
                     expected_frame, expected_data));
  end

  // Four-state check: no control output unknown once reset has acted
  always @(negedge clk) begin
    if (clk_flush === 1'b0 && clk_reset === 1'b0) begin
      checks++;
      if ((^{read_valid, read_ready, hold, seed_pending, root_write_valid, delays, seed, biquad_coefficients}) === 1'bx)
        fail($sformatf("unknown clk-domain control output %b %b %b %b %b", read_valid, read_ready, hold, seed_pending,
                       root_write_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset === 1'b0 || ring_reset === 1'b1) begin
      checks++;
      if ((^{ring_out_frame, ring_out_data, write_valid}) === 1'bx)
        fail($sformatf("unknown ring output %b %h %b", ring_out_frame, ring_out_data, write_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  logic        model_hold;
  logic [63:0] model_seed;
  logic        model_seed_pending;
  logic [15:0] model_biquad [TAPS][5];
  logic [8:0]  model_delay [TAPS];
  logic [55:0] model_roots [$];

  task automatic model_reset();
    model_hold         = 1'b1;
    model_seed         = 64'h9E37_79B9_7F4A_7C15;
    model_seed_pending = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      model_delay[tap] = '0;
      for (int coefficient = 0; coefficient < 5; coefficient++)
        model_biquad[tap][coefficient] = '0;
    end
    model_roots.delete();
  endtask

  task automatic model_write(input logic [11:0] address, input logic [47:0] data);
    if (address == 12'h000)
      model_hold = data[0];
    else if (address[11:2] == 10'h001) begin
      if (model_hold) begin
        model_seed[16*address[1:0] +: 16] = data[15:0];
        model_seed_pending = 1'b1;
      end
    end else if (address[11:7] == 5'h00 && address[6:3] >= 2) begin
      if (model_hold && address[6:3] - 2 < TAPS && address[2:0] < 5)
        model_biquad[address[6:3] - 2][address[2:0]] = data[15:0];
    end else if (address[11:4] == 8'h08) begin
      if (address[3:0] < TAPS)
        model_delay[address[3:0]] = data[8:0];
    end else if (address[11:8] == 4'h1 && address[7:4] < TAPS)
      model_roots.push_back({address[7:0], data});
  endtask

  // Root writes taken by a stand-in for the correlation unit
  logic [55:0] taken_roots [$];

  // Long stalls let writes pile up in the FIFO behind a pending root write.
  int stall_cycles = 0;
  logic long_stalls = 1'b0;

  always @(negedge clk) begin
    if (stall_cycles > 0)
      stall_cycles--;
    else if (long_stalls && ($urandom % 200) == 0)
      stall_cycles = 40 + $urandom % 60;
    root_write_ready = stall_cycles == 0 && ($urandom % 4) != 0;
  end

  always @(posedge clk) begin
    if (root_write_valid && root_write_ready)
      taken_roots.push_back({root_write_address, root_write_data});
  end

  // FIFO occupancy, counted from pushes and loads of the output register
  int pushes = 0;
  int loads = 0;
  int fifo_peak = 0;

  always @(posedge ring_clk) begin
    if (ring_flush)
      pushes = loads;
    else if (u_config_fifo.push)
      pushes++;
    if (pushes - loads > fifo_peak)
      fifo_peak = pushes - loads;
  end

  always @(posedge clk) begin
    if (clk_flush)
      loads = pushes;
    else if (u_config_fifo.load)
      loads++;
  end

  task automatic compare_registers(input string label);
    checks++;
    if (hold !== model_hold)
      fail($sformatf("%s: hold %b, expected %b", label, hold, model_hold));
    if (seed !== model_seed)
      fail($sformatf("%s: seed %h, expected %h", label, seed, model_seed));
    if (seed_pending !== model_seed_pending)
      fail($sformatf("%s: seed_pending %b, expected %b", label, seed_pending, model_seed_pending));
    for (int tap = 0; tap < TAPS; tap++) begin
      if (delays[9*tap +: 9] !== model_delay[tap])
        fail($sformatf("%s: delay %0d %h, expected %h", label, tap, delays[9*tap +: 9], model_delay[tap]));
      for (int coefficient = 0; coefficient < 5; coefficient++)
        if (biquad_coefficients[16*(5*tap+coefficient) +: 16] !== model_biquad[tap][coefficient])
          fail($sformatf("%s: biquad %0d %0d", label, tap, coefficient));
    end
    if (taken_roots.size() != model_roots.size())
      fail($sformatf("%s: %0d root writes, expected %0d", label, taken_roots.size(), model_roots.size()));
    else
      for (int index = 0; index < model_roots.size(); index++)
        if (taken_roots[index] !== model_roots[index])
          fail($sformatf("%s: root write %0d %h, expected %h", label, index, taken_roots[index], model_roots[index]));
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  // Words change at the falling edge of ring_clk.
  task automatic send_word(input logic frame, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data  = data;
  endtask

  task automatic send_frame(input logic [3:0] hop, input logic [11:0] address, input logic [47:0] data,
                            input int words, input int gap = 1);
    send_word(1'b1, {hop, address});
    for (int word = 0; word < words; word++)
      send_word(1'b1, data[16*(word % 3) +: 16]);
    for (int word = 0; word < gap; word++)
      send_word(1'b0, 16'($urandom));
    if (hop == 0 && words == ((address[11:8] == 4'h1) ? 3 : 1))
      model_write(address, data);
  endtask

  task automatic settle();
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic reset_both();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    model_reset();
    taken_roots.delete();
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    logic [47:0] value;

    model_reset();
    reset_both();
    compare_registers("after reset");

    // Writes under hold, one of each register
    send_frame(4'd0, 12'h004, 48'h1111, 1);
    send_frame(4'd0, 12'h005, 48'h2222, 1);
    send_frame(4'd0, 12'h006, 48'h3333, 1);
    send_frame(4'd0, 12'h007, 48'h4444, 1);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int coefficient = 0; coefficient < 5; coefficient++)
        send_frame(4'd0, 12'h010 + 12'(8 * tap + coefficient), 48'($urandom), 1, 1);
      send_frame(4'd0, 12'h080 + 12'(tap), 48'($urandom), 1, 1);
    end
    for (int word = 0; word < 16 * TAPS; word++)
      send_frame(4'd0, 12'h100 + 12'(word), {16'($urandom), 16'($urandom), 16'($urandom)}, 3, 1);
    settle();
    compare_registers("writes under hold");

    // Unmapped addresses and taps beyond TAPS
    send_frame(4'd0, 12'h015, 48'hBEEF, 1);
    send_frame(4'd0, 12'h017, 48'hBEEF, 1);
    send_frame(4'd0, 12'h010 + 12'(8 * TAPS), 48'hBEEF, 1);
    send_frame(4'd0, 12'h080 + 12'(TAPS), 48'h1FF, 1);
    send_frame(4'd0, 12'h100 + 12'(16 * TAPS), 48'h123456789ABC, 3);
    send_frame(4'd0, 12'h001, 48'h0, 1);
    send_frame(4'd0, 12'h200, 48'h0, 1);
    send_frame(4'd0, 12'h00C, 48'h0, 1);
    settle();
    compare_registers("unmapped");

    // Wrong lengths: none is applied
    send_frame(4'd0, 12'h000, 48'h0, 0);
    send_frame(4'd0, 12'h000, 48'h0, 2);
    send_frame(4'd0, 12'h081, 48'h55, 3);
    send_frame(4'd0, 12'h101, 48'h1, 1);
    send_frame(4'd0, 12'h101, 48'h1, 2);
    send_frame(4'd0, 12'h101, 48'h1, 4);
    send_frame(4'd0, 12'h101, 48'h1, 9);
    settle();
    compare_registers("wrong lengths");

    // Frames for other slices are forwarded with the hop decremented.
    for (int hop = 1; hop < 16; hop++)
      send_frame(4'(hop), 12'h081, 48'(hop), 1);
    settle();
    compare_registers("other slices");

    // Hold cleared: seed and biquad writes are discarded, delays and roots apply.
    seed_taken = 1'b0;
    @(negedge clk);
    seed_taken = 1'b1;
    @(negedge clk);
    seed_taken = 1'b0;
    model_seed_pending = 1'b0;
    send_frame(4'd0, 12'h000, 48'h0, 1);
    send_frame(4'd0, 12'h004, 48'hAAAA, 1);
    send_frame(4'd0, 12'h012, 48'hAAAA, 1);
    send_frame(4'd0, 12'h083, 48'h0AA, 1);
    send_frame(4'd0, 12'h1F0 - 12'h80, 48'h0000_1234_5678, 3);
    settle();
    compare_registers("without hold");
    send_frame(4'd0, 12'h000, 48'h1, 1);
    send_frame(4'd0, 12'h006, 48'h0, 1);
    settle();
    compare_registers("hold set again");

    // Back-to-back frames at the highest rate the ring allows
    long_stalls = 1'b1;
    for (int index = 0; index < 400; index++) begin
      value = {16'($urandom), 16'($urandom), 16'($urandom)};
      case ($urandom % 3)
        0: send_frame(4'd0, 12'h080 + 12'($urandom % TAPS), value, 1);
        1: send_frame(4'd0, 12'h100 + 12'($urandom % (16 * TAPS)), value, 3);
        default: send_frame(4'd0, 12'h010 + 12'(8 * ($urandom % TAPS) + $urandom % 5), value, 1);
      endcase
    end
    long_stalls = 1'b0;
    repeat (30) @(negedge ring_clk);
    compare_registers("full rate");

    // Ring reset in the middle of a frame: the rest of the frame is neither
    // taken nor forwarded, and the ring starts again on the next gap.
    send_word(1'b1, {4'd0, 12'h100});
    send_word(1'b1, 16'h1111);
    ring_rst_n = 1'b0;
    send_word(1'b1, 16'h2222);
    repeat (7)
      send_word(1'b1, 16'h3333);
    ring_rst_n = 1'b1;
    repeat (5)
      send_word(1'b1, 16'h4444);
    send_word(1'b0, 16'h0);
    settle();
    compare_registers("ring reset mid-frame");
    send_frame(4'd0, 12'h084, 48'h0155, 1);
    settle();
    compare_registers("first frame after ring reset");

    // Ring reset released while a frame runs: it is dropped until the next gap.
    ring_rst_n = 1'b0;
    repeat (8)
      send_word(1'b0, 16'h0);
    send_word(1'b1, {4'd0, 12'h085});
    ring_rst_n = 1'b1;
    repeat (3)
      send_word(1'b1, 16'h00AB);
    send_word(1'b0, 16'h0);
    send_frame(4'd0, 12'h086, 48'h0077, 1);
    settle();
    compare_registers("ring reset released inside a frame");

    // Clock-domain reset during a frame: the write is discarded and the
    // registers return to their reset values; the ring keeps forwarding.
    send_frame(4'd0, 12'h087, 48'h0033, 1);
    send_word(1'b1, {4'd0, 12'h087});
    rst_n = 1'b0;
    send_word(1'b1, 16'h0044);
    repeat (8)
      send_word(1'b0, 16'h0);
    model_reset();
    taken_roots.delete();
    rst_n = 1'b1;
    repeat (4)
      send_word(1'b0, 16'h0);
    compare_registers("clk reset");
    send_frame(4'd0, 12'h087, 48'h0066, 1);
    settle();
    compare_registers("first frame after clk reset");

    if (failures == 0)
      $display("TESTBENCH DONE (%0d checks, FIFO peak %0d entries)", checks, fifo_peak);
    else
      $display("TESTBENCH FAIL %0d", failures);
    $finish;
  end

  initial begin
    #100000000;
    $display("TESTBENCH FAIL watchdog");
    $finish;
  end

endmodule
