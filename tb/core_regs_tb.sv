`timescale 1ns/1ps

module core_regs_tb;

  import pca_registers_pkg::*;

  localparam logic [31:0] SATURATED = 32'h00010000;
  localparam int COUNT_FULL = 65535;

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

  // design under test
  logic rst = 1'b1;
  logic req_valid = 1'b0;
  logic req_write = 1'b0;
  logic [15:0] req_address = '0;
  logic [31:0] req_write_data = '0;
  logic resp_valid;
  logic resp_error;
  logic [31:0] resp_read_data;
  logic ingress_enable;
  logic [1:0] port_count;
  logic [7:0] bin_map;
  logic [2:0] est_shift;
  logic [2:0] filter_shift;
  logic track_clear;
  logic irq_level;
  logic frame_error_event = 1'b0;
  logic host_valid;
  logic host_write;
  logic [7:0] host_address;
  logic [127:0] host_write_data;

  core_regs dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_address(req_address),
    .req_write_data(req_write_data),
    .resp_valid(resp_valid),
    .resp_error(resp_error),
    .resp_read_data(resp_read_data),
    .ingress_enable(ingress_enable),
    .port_count(port_count),
    .bin_map(bin_map),
    .est_shift(est_shift),
    .filter_shift(filter_shift),
    .track_clear(track_clear),
    .irq_level(irq_level),
    .ingress_idle(1'b1),
    .branch_open(1'b0),
    .frame_error_event(frame_error_event),
    .branch_done_event(1'b0),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_read_data(128'd0),
    .host_read_valid(1'b0)
  );

  // failure
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (%0.3f ns, clk cycle %0d)", reason, $realtime, clk_cycle);
    failed = 1'b1;
    $finish;
  endtask

  initial begin : watchdog
    #1000000.0;
    fail("watchdog: run longer than 1 ms");
  end

  // Inputs change 0.1 ns after the rising edge, so that the design samples them at the next one.
  localparam real DRIVE_NS = 0.1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // One request in one cycle, with the response checked after the next edge. The framing error input
  // can be raised in the same cycle.
  task automatic request(input bit write, input logic [15:0] address, input logic [31:0] value,
                         input bit error_event, output logic [31:0] data, output logic error);
    req_valid = 1'b1;
    req_write = write;
    req_address = address;
    req_write_data = value;
    frame_error_event = error_event;
    next_cycle();
    req_valid = 1'b0;
    frame_error_event = 1'b0;
    if (resp_valid !== 1'b1) fail($sformatf("no response to the %s of %04h", write ? "write" : "read", address));
    data = resp_read_data;
    error = resp_error;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    request(1'b1, address, value, 1'b0, data, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %04h ended with ERROR", value, address));
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    request(1'b1, address, value, 1'b0, data, error);
    if (error !== 1'b1) fail($sformatf("write of %08h to %04h ended with OKAY, expected ERROR", value, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic error;
    request(1'b0, address, '0, 1'b0, data, error);
    if (error !== 1'b0) fail($sformatf("%s: read of %04h ended with ERROR", what, address));
    if (data !== value) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, value));
  endtask

  // framing errors on consecutive cycles
  task automatic frame_errors(input int count);
    if (count <= 0) return;
    frame_error_event = 1'b1;
    repeat (count) next_cycle();
    frame_error_event = 1'b0;
  endtask

  task automatic clear_with_error(input logic [31:0] value);
    logic [31:0] data;
    logic error;
    request(1'b1, FRAME_ERRORS_ADDRESS, value, 1'b1, data, error);
    if (error !== 1'b0) fail("clearing write with a framing error ended with ERROR");
  endtask

  task automatic reset_pulse(input int cycles);
    rst = 1'b1;
    repeat (cycles) next_cycle();
    rst = 1'b0;
  endtask

  // from a count of 0, the errors that bring it to 0xFFFF and one more
  task automatic saturate(input string what);
    frame_errors(COUNT_FULL - 1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'(COUNT_FULL - 1), {what, ": one below full"});
    frame_errors(1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'(COUNT_FULL), {what, ": full"});
    repeat (10) next_cycle();
    expect_register(FRAME_ERRORS_ADDRESS, 32'(COUNT_FULL), {what, ": full, with no error since"});
    frame_errors(1);
    expect_register(FRAME_ERRORS_ADDRESS, SATURATED | 32'(COUNT_FULL), {what, ": first error at full"});
  endtask

  initial begin : main
    $display("test core_regs");
    next_cycle();
    reset_pulse(4);

    // reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    write_register(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after reset");

    // counting, reads and a plain clear
    frame_errors(5);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd5, "five framing errors");
    expect_register(FRAME_ERRORS_ADDRESS, 32'd5, "five framing errors, read again");
    write_register(FRAME_ERRORS_ADDRESS, 32'h0);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "clear with no framing error");
    frame_errors(1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd1, "one framing error after a clear");

    // Writes elsewhere leave the count alone, the ERROR ones included. 0x101C is ZC part 3 and 0x003C
    // is unmapped, and both share the register index of FRAME_ERRORS.
    frame_errors(2);
    write_register(CTRL_ADDRESS, 32'h0);
    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    write_register(STATUS_ADDRESS, 32'hffffffff);
    write_register(IRQ_STATUS_ADDRESS, 32'h3);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    write_register(TRACK_CLEAR_ADDRESS, 32'h1);
    write_register(16'h101c, 32'h0);
    write_refused(16'h003c, 32'h0);
    write_refused(16'h001e, 32'h0);
    write_refused(16'h801c, 32'h0);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd3, "writes to other addresses");

    // a clear that meets a framing error counts it after the clear
    clear_with_error(32'h0);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd1, "clear from 3 with a framing error in the same cycle");
    write_register(FRAME_ERRORS_ADDRESS, 32'hffffffff);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "clear written with every bit set");

    // saturation, held through later errors and other writes
    saturate("first count to full");
    frame_errors(10);
    expect_register(FRAME_ERRORS_ADDRESS, SATURATED | 32'(COUNT_FULL), "ten errors after saturation");
    write_register(IRQ_STATUS_ADDRESS, 32'h3);
    write_register(CTRL_ADDRESS, 32'h0);
    write_refused(16'h003c, 32'h0);
    repeat (20) next_cycle();
    expect_register(FRAME_ERRORS_ADDRESS, SATURATED | 32'(COUNT_FULL), "saturated after writes elsewhere");

    // the clear ends the saturation, and the next error does not bring it back
    write_register(FRAME_ERRORS_ADDRESS, SATURATED | 32'(COUNT_FULL));
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "clear when saturated");
    frame_errors(1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd1, "one framing error after clearing the saturation");

    // saturated, then a clear that meets a framing error
    write_register(FRAME_ERRORS_ADDRESS, 32'h0);
    saturate("second count to full");
    clear_with_error(32'h0);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd1, "clear when saturated with a framing error in the same cycle");

    // saturated, then a core reset
    write_register(FRAME_ERRORS_ADDRESS, 32'h0);
    saturate("third count to full");
    reset_pulse(1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after a reset when saturated");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a reset");
    frame_errors(1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'd1, "one framing error after a reset");

    $display("%0d clk cycles", clk_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
