// ============================================================================
// macro_models_tb.sv : write, overwrite and power-up reads of the macro models
// ============================================================================

`timescale 1ns / 1ps

module macro_models_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  int failures = 0;

  task automatic check(input string name, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", name, seen, expected);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  logic         wide_enable;
  logic         wide_write;
  logic [7:0]   wide_address;
  logic [127:0] wide_write_data;
  logic [127:0] wide_read_data;

  sram_256x128 u_wide (
    .clk          (clk),
    .chip_enable  (wide_enable),
    .write_enable (wide_write),
    .address      (wide_address),
    .write_data   (wide_write_data),
    .read_data    (wide_read_data)
  );

  logic        narrow_enable;
  logic        narrow_write;
  logic [7:0]  narrow_address;
  logic [63:0] narrow_write_data;
  logic [63:0] narrow_read_data;

  sram_256x64 u_narrow (
    .clk          (clk),
    .chip_enable  (narrow_enable),
    .write_enable (narrow_write),
    .address      (narrow_address),
    .write_data   (narrow_write_data),
    .read_data    (narrow_read_data)
  );

  logic        file_read;
  logic [5:0]  file_read_address;
  logic [63:0] file_read_data;
  logic        file_write;
  logic [5:0]  file_write_address;
  logic [63:0] file_write_data;

  regfile_64x64 u_file (
    .clk           (clk),
    .read_enable   (file_read),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write),
    .write_address (file_write_address),
    .write_data    (file_write_data)
  );

  // ---------------------------------------------------------------------------
  // Single-port access
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge only.
  task automatic wide_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    wide_enable     = 1'b1;
    wide_write      = write;
    wide_address    = address;
    wide_write_data = data;
    @(negedge clk);
    wide_enable = 1'b0;
  endtask

  task automatic narrow_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    narrow_enable     = 1'b1;
    narrow_write      = write;
    narrow_address    = address;
    narrow_write_data = data;
    @(negedge clk);
    narrow_enable = 1'b0;
  endtask

  initial begin
    wide_enable   = 1'b0;
    narrow_enable = 1'b0;
    file_read     = 1'b0;
    file_write    = 1'b0;
    @(negedge clk);

    // A then B to one word reads B, not A | B
    wide_access(1'b1, 8'd17, {32{4'hA}});
    wide_access(1'b1, 8'd17, {32{4'h5}});
    wide_access(1'b0, 8'd17, '0);
    check("256x128 overwrite", wide_read_data, {32{4'h5}});

    narrow_access(1'b1, 8'd200, 64'h0000_0000_0000_000A);
    narrow_access(1'b1, 8'd200, 64'h0000_0000_0000_0050);
    narrow_access(1'b0, 8'd200, '0);
    check("256x64 overwrite", 128'(narrow_read_data), 128'h50);

    // Zero written to a power-up word reads zero
    wide_access(1'b1, 8'd255, '0);
    wide_access(1'b0, 8'd255, '0);
    check("256x128 zero write", wide_read_data, '0);

    narrow_access(1'b1, 8'd3, '0);
    narrow_access(1'b0, 8'd3, '0);
    check("256x64 zero write", 128'(narrow_read_data), '0);

    // Read data holds through a write and an idle cycle
    narrow_access(1'b1, 8'd4, 64'hFFFF_0000_FFFF_0000);
    @(negedge clk);
    check("256x64 hold", 128'(narrow_read_data), '0);

    narrow_access(1'b0, 8'd4, '0);
    check("256x64 read", 128'(narrow_read_data), 128'hFFFF_0000_FFFF_0000);

    // Register file: overwrite, zero write, and old data on a same-edge read
    file_write         = 1'b1;
    file_write_address = 6'd9;
    file_write_data    = 64'h0A0A_0A0A_0A0A_0A0A;
    @(negedge clk);
    file_write_data    = 64'h5050_5050_5050_5050;
    @(negedge clk);
    file_write_address = 6'd63;
    file_write_data    = '0;
    file_read          = 1'b1;
    file_read_address  = 6'd9;
    @(negedge clk);
    file_write = 1'b0;
    check("64x64 overwrite", 128'(file_read_data), 128'h5050_5050_5050_5050);

    file_read_address = 6'd63;
    @(negedge clk);
    check("64x64 zero write", 128'(file_read_data), '0);

    file_write         = 1'b1;
    file_write_address = 6'd9;
    file_write_data    = 64'h1234_5678_9ABC_DEF0;
    file_read_address  = 6'd9;
    @(negedge clk);
    file_write = 1'b0;
    check("64x64 read during write", 128'(file_read_data), 128'h5050_5050_5050_5050);
    @(negedge clk);
    check("64x64 read after write", 128'(file_read_data), 128'h1234_5678_9ABC_DEF0);

    if (failures == 0)
      $display("MACRO MODELS PASS");
    else
      $display("MACRO MODELS FAIL (%0d)", failures);
    $finish;
  end

endmodule
