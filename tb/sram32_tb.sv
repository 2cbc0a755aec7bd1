`timescale 1ns/1ps

module sram32_tb;

  // clock
  longint clk_cycle = 0;
  logic clk = 1'b0;

  initial begin : core_clock
    #0.5;
    forever begin
      clk_cycle = clk_cycle + 1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  // designs under test
  logic chip_enable = 1'b0;
  logic write_enable = 1'b0;
  logic [7:0] address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] wide_read_data;
  logic [63:0] narrow_read_data;

  sram_256x128 wide (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(wide_read_data)
  );

  sram_256x64 narrow (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(narrow_read_data)
  );

  // failure
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (%0.3f ns, clk cycle %0d)", reason, $realtime, clk_cycle);
    failed = 1'b1;
    $finish;
  endtask

  initial begin : watchdog
    #100000.0;
    fail("watchdog: run longer than 100 us");
  end

  localparam real DRIVE_NS = 0.1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // every 32-bit field of a word differs from the same field of every other word
  function automatic logic [127:0] pattern(input logic [7:0] word, input logic [7:0] round);
    logic [127:0] value;
    for (int field = 0; field < 4; field++) begin
      value[32 * field +: 32] = {round, 8'(field), word, ~word ^ round};
    end
    return value;
  endfunction

  task automatic write_word(input logic [7:0] word, input logic [127:0] value, input logic enable);
    chip_enable = enable;
    write_enable = 1'b1;
    address = word;
    write_data = value;
    next_cycle();
    chip_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  task automatic check_word(input logic [7:0] word, input logic [127:0] expected);
    chip_enable = 1'b1;
    address = word;
    next_cycle();
    chip_enable = 1'b0;
    if (wide_read_data !== expected)
      fail($sformatf("256x128 word %0d read %h, expected %h", word, wide_read_data, expected));
    if (narrow_read_data !== expected[63:0])
      fail($sformatf("256x64 word %0d read %h, expected %h", word, narrow_read_data, expected[63:0]));
  endtask

  initial begin : stimulus
    repeat (2) next_cycle();

    // every word, then every word back
    for (int word = 0; word < 256; word++) write_word(8'(word), pattern(8'(word), 8'h01), 1'b1);
    for (int word = 0; word < 256; word++) check_word(8'(word), pattern(8'(word), 8'h01));

    // a write enable without the chip enable must leave every slice's word as it was
    for (int word = 0; word < 256; word += 17) write_word(8'(word), pattern(8'(word), 8'h02), 1'b0);
    for (int word = 0; word < 256; word += 17) check_word(8'(word), pattern(8'(word), 8'h01));

    $display("BENCH PASS");
    $finish;
  end

endmodule
