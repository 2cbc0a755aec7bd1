`timescale 1ns/1ps

module tracking_filter_tb;

  localparam logic [1:0] KIND_DELAY = 2'd1;
  localparam logic [1:0] KIND_INTERCEPT = 2'd2;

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
  logic track_clear = 1'b0;
  logic descriptor_load = 1'b0;
  logic [13:0] descriptor_tag = '0;
  logic [1:0] descriptor_port_count = '0;
  logic [2:0] descriptor_filter_shift = '0;
  logic descriptor_frame_error = 1'b0;
  logic descriptor_marked = 1'b0;
  logic [3:0][23:0] descriptor_lag_i = '0;
  logic [3:0][23:0] descriptor_lag_q = '0;
  logic descriptor_space;
  logic sum_valid = 1'b0;
  logic [3:0][15:0] sum_i = '0;
  logic [3:0][15:0] sum_q = '0;
  logic result_space = 1'b1;
  logic result_reserve;
  logic request_valid;
  logic [23:0] request_x;
  logic [23:0] request_y;
  logic [18:0] request_info;
  logic request_ready = 1'b1;

  tracking_filter dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .track_clear(track_clear),
    .descriptor_load(descriptor_load),
    .descriptor_tag(descriptor_tag),
    .descriptor_port_count(descriptor_port_count),
    .descriptor_filter_shift(descriptor_filter_shift),
    .descriptor_frame_error(descriptor_frame_error),
    .descriptor_marked(descriptor_marked),
    .descriptor_lag_i(descriptor_lag_i),
    .descriptor_lag_q(descriptor_lag_q),
    .descriptor_space(descriptor_space),
    .sum_valid(sum_valid),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .result_space(result_space),
    .result_reserve(result_reserve),
    .request_valid(request_valid),
    .request_x(request_x),
    .request_y(request_y),
    .request_info(request_info),
    .request_ready(request_ready)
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

  localparam real DRIVE_NS = 0.1;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // branch-symbols
  typedef struct {
    logic [13:0] tag;
    logic [1:0] port_count;
    logic [2:0] shift;
    bit frame_error;
    bit marked;
    logic [3:0][23:0] lag_i;
    logic [3:0][23:0] lag_q;
    logic [3:0][15:0] sum_i;
    logic [3:0][15:0] sum_q;
    bit has_sums;
    int next_port;
  } symbol_t;

  typedef struct packed {
    logic [23:0] x;
    logic [23:0] y;
    logic [18:0] info;
  } request_t;

  typedef struct packed {
    logic [7:0] address;
    logic [127:0] data;
  } write_t;

  // reference model of the filter update, the seeded flags and the SRAM contents
  bit model_seeded [256];
  logic [127:0] model_ram [256];
  symbol_t queued [$];
  request_t expected_requests [$];
  write_t expected_writes [$];
  bit checking = 1'b1;
  bit capture_next = 1'b0;

  int updates = 0;
  int averaged = 0;
  int marked_updates = 0;
  int dropped = 0;
  int writes = 0;
  int requests = 0;
  int clears = 0;

  function automatic logic [31:0] filtered(input logic [31:0] average, input logic [31:0] target,
                                           input logic [2:0] shift);
    longint difference;
    difference = longint'($signed(target)) - longint'($signed(average));
    if (shift != 3'd0) difference = difference + (longint'(1) << (shift - 1));
    return average + 32'(difference >>> shift);
  endfunction

  task automatic capture();
    symbol_t symbol;
    logic [7:0] address;
    logic [3:0][31:0] target;
    logic [3:0][31:0] updated;
    logic [127:0] stored;
    bit use_average;
    bit last;
    int port;

    symbol = queued[0];
    port = symbol.next_port;
    address = {symbol.tag[5:0], 2'(port)};
    last = (port == int'(symbol.port_count));
    target[0] = {symbol.lag_i[port], 8'd0};
    target[1] = {symbol.lag_q[port], 8'd0};
    target[2] = {{8{symbol.sum_i[port][15]}}, symbol.sum_i[port], 8'd0};
    target[3] = {{8{symbol.sum_q[port][15]}}, symbol.sum_q[port], 8'd0};
    use_average = model_seeded[address] && !symbol.marked;
    stored = model_ram[address];
    for (int f = 0; f < 4; f++) begin
      updated[f] = use_average ? filtered(stored[32*f +: 32], target[f], symbol.shift) : target[f];
    end

    expected_requests.push_back('{updated[0][31:8], updated[1][31:8], {KIND_DELAY, 2'(port), last, symbol.tag}});
    expected_requests.push_back('{updated[2][23:0], updated[3][23:0], {KIND_INTERCEPT, 2'(port), last, symbol.tag}});
    if (!symbol.marked) begin
      expected_writes.push_back('{address, updated});
      model_ram[address] = updated;
      model_seeded[address] = 1'b1;
    end

    updates++;
    if (use_average) averaged++;
    if (symbol.marked) marked_updates++;
    if (last) void'(queued.pop_front());
    else queued[0].next_port = port + 1;
  endtask

  // first entry without sums
  function automatic int waiting_for_sums();
    for (int i = 0; i < queued.size(); i++) begin
      if (!queued[i].has_sums) return i;
    end
    return -1;
  endfunction

  task automatic flush_model();
    queued.delete();
    expected_requests.delete();
    expected_writes.delete();
    capture_next = 1'b0;
    for (int i = 0; i < 256; i++) model_seeded[i] = 1'b0;
  endtask

  // Besides the requests, the tracking SRAM pins and the head pointer are held to their intent in every
  // cycle. The write enable may be high only in a write cycle, together with chip enable, and every read,
  // write and result reservation must belong to a port update of the model. The head pointer may move
  // only at the edge that releases the entry it points to.
  logic previous_rst = 1'b1;
  logic previous_head = 1'b0;
  logic [1:0] previous_valid = 2'b00;
  logic previous_result_space = 1'b0;
  logic previous_stalled = 1'b0;
  request_t previous_request;

  always @(negedge clk) begin : monitor
    logic chip_enable;
    logic write_enable;
    int index;
    request_t request;
    write_t write;

    chip_enable = dut.u_tracking_ram.chip_enable;
    write_enable = dut.u_tracking_ram.write_enable;

    if (!previous_rst && !rst && dut.head !== previous_head && !(previous_valid[previous_head] && !dut.entry_valid[previous_head]))
      fail($sformatf("head moved from %0d to %0d with its entry still held", previous_head, dut.head));

    if (rst) begin
      flush_model();
    end else if (checking) begin
      if (write_enable === 1'b1 && chip_enable !== 1'b1) fail("tracking SRAM write enable high with chip enable low");
      if (chip_enable !== 1'b0 && chip_enable !== 1'b1) fail("tracking SRAM chip enable unknown");

      // the clear marks everything already queued, including the entry of this cycle's load
      if (track_clear) begin
        for (int i = 0; i < queued.size(); i++) queued[i].marked = 1'b1;
        for (int i = 0; i < 256; i++) model_seeded[i] = 1'b0;
        clears++;
      end
      if (descriptor_load) begin
        queued.push_back('{descriptor_tag, descriptor_port_count, descriptor_filter_shift, descriptor_frame_error,
                           descriptor_marked | track_clear, descriptor_lag_i, descriptor_lag_q, '0, '0, 1'b0, 0});
      end
      if (sum_valid) begin
        index = waiting_for_sums();
        if (index < 0) fail("bench: sums with no entry waiting for them");
        queued[index].sum_i = sum_i;
        queued[index].sum_q = sum_q;
        queued[index].has_sums = 1'b1;
      end

      // the capture cycle follows the read
      if (capture_next) begin
        capture_next = 1'b0;
        capture();
      end

      if (result_reserve !== (chip_enable & ~write_enable))
        fail($sformatf("result_reserve %b in a cycle with chip enable %b and write enable %b", result_reserve,
                       chip_enable, write_enable));
      if (chip_enable && !write_enable) begin
        if (!previous_result_space) fail("update started with result_space low");
        while (queued.size() > 0 && queued[0].frame_error && queued[0].has_sums) begin
          void'(queued.pop_front());
          dropped++;
        end
        if (queued.size() == 0 || !queued[0].has_sums) fail("tracking SRAM read with no entry ready");
        if (dut.u_tracking_ram.address !== {queued[0].tag[5:0], 2'(queued[0].next_port)})
          fail($sformatf("tracking SRAM read of %02h, expected %02h", dut.u_tracking_ram.address,
                         {queued[0].tag[5:0], 2'(queued[0].next_port)}));
        capture_next = 1'b1;
      end
      if (chip_enable && write_enable) begin
        if (expected_writes.size() == 0) fail("tracking SRAM write with no update to write");
        write = expected_writes.pop_front();
        if (dut.u_tracking_ram.address !== write.address || dut.u_tracking_ram.write_data !== write.data)
          fail($sformatf("tracking SRAM write of %032h to %02h, expected %032h to %02h", dut.u_tracking_ram.write_data,
                         dut.u_tracking_ram.address, write.data, write.address));
        writes++;
      end

      // requests hold until taken
      if (request_valid !== 1'b0 && request_valid !== 1'b1) fail("request_valid unknown");
      if (previous_stalled && (request_valid !== 1'b1 || {request_x, request_y, request_info} !== previous_request))
        fail("request changed before it was taken");
      if (request_valid && request_ready) begin
        if (expected_requests.size() == 0) fail($sformatf("request %05h with no update behind it", request_info));
        request = expected_requests.pop_front();
        if ({request_x, request_y, request_info} !== request)
          fail($sformatf("request (%06h, %06h, %05h), expected (%06h, %06h, %05h)", request_x, request_y,
                         request_info, request.x, request.y, request.info));
        requests++;
      end
    end

    previous_rst = rst;
    previous_head = dut.head;
    previous_valid = dut.entry_valid;
    previous_result_space = result_space;
    previous_stalled = request_valid & ~request_ready;
    previous_request = {request_x, request_y, request_info};
  end

  // stimulus
  logic [31:0] random_state = 32'h1;
  int symbol_count = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [23:0] lag_value();
    logic [31:0] pick;
    pick = next_random();
    case (pick[3:0])
      4'd0: return 24'h7fffff;
      4'd1: return 24'h800000;
      4'd2: return 24'h000000;
      default: return 24'($signed(next_random()) >>> (8 + pick[8:4] % 24));
    endcase
  endfunction

  function automatic logic [15:0] sum_value();
    logic [31:0] pick;
    pick = next_random();
    case (pick[3:0])
      4'd0: return 16'h7fff;
      4'd1: return 16'h8000;
      default: return 16'($signed(next_random()) >>> (16 + pick[7:4]));
    endcase
  endfunction

  // rates in 1/256
  int branches = 4;
  int frame_error_rate = 32;
  int marked_rate = 16;
  int ready_rate = 256;
  int space_rate = 256;
  int clear_rate = 0;
  int load_gap = 1;
  int sum_delay = 20;

  function automatic symbol_t make_symbol();
    symbol_t symbol;
    symbol_count++;
    symbol.tag = {8'(symbol_count), 6'(next_random() % branches)};
    symbol.port_count = 2'(next_random());
    symbol.shift = 3'(next_random());
    symbol.frame_error = (next_random() % 256 < frame_error_rate);
    symbol.marked = (next_random() % 256 < marked_rate);
    for (int port = 0; port < 4; port++) begin
      symbol.lag_i[port] = lag_value();
      symbol.lag_q[port] = lag_value();
      symbol.sum_i[port] = sum_value();
      symbol.sum_q[port] = sum_value();
    end
    symbol.has_sums = 1'b0;
    symbol.next_port = 0;
    return symbol;
  endfunction

  symbol_t to_load [$];
  symbol_t to_sum [$];
  longint sum_due [$];
  int load_wait = 0;

  // one cycle of the pass-2 side and of the egress and CORDIC side
  task automatic drive_cycle();
    symbol_t symbol;
    descriptor_load = 1'b0;
    if (load_wait > 0) begin
      load_wait--;
    end else if (to_load.size() > 0 && descriptor_space) begin
      symbol = to_load.pop_front();
      descriptor_load = 1'b1;
      descriptor_tag = symbol.tag;
      descriptor_port_count = symbol.port_count;
      descriptor_filter_shift = symbol.shift;
      descriptor_frame_error = symbol.frame_error;
      descriptor_marked = symbol.marked;
      descriptor_lag_i = symbol.lag_i;
      descriptor_lag_q = symbol.lag_q;
      to_sum.push_back(symbol);
      sum_due.push_back(clk_cycle + 1 + next_random() % sum_delay);
      load_wait = next_random() % load_gap;
    end

    sum_valid = 1'b0;
    if (to_sum.size() > 0 && sum_due[0] <= clk_cycle) begin
      symbol = to_sum.pop_front();
      void'(sum_due.pop_front());
      sum_valid = 1'b1;
      sum_i = symbol.sum_i;
      sum_q = symbol.sum_q;
    end

    result_space = (next_random() % 256 < space_rate);
    request_ready = (next_random() % 256 < ready_rate);
    track_clear = (next_random() % 256 < clear_rate);
    next_cycle();
  endtask

  function automatic bit settled();
    if (to_load.size() != 0 || to_sum.size() != 0 || expected_requests.size() != 0) return 1'b0;
    foreach (queued[i]) if (!queued[i].frame_error) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    int cycles = 0;
    while (!settled()) begin
      drive_cycle();
      cycles++;
      if (cycles > 100000) fail("updates still pending after 100,000 cycles");
    end
    ready_rate = 256;
    space_rate = 256;
    clear_rate = 0;
    repeat (12) drive_cycle();
    if (dut.entry_valid !== 2'b00) fail("entries still held after the queue has drained");
    if (expected_writes.size() != 0) fail("updates without their SRAM write");
    if (request_valid !== 1'b0 || descriptor_space !== 1'b1) fail("filter not idle after the queue has drained");
    dropped += queued.size();
    queued.delete();
  endtask

  task automatic play(input int count);
    repeat (count) to_load.push_back(make_symbol());
    drain();
  endtask

  task automatic reset_pulse(input int cycles);
    rst = 1'b1;
    descriptor_load = 1'b0;
    sum_valid = 1'b0;
    track_clear = 1'b0;
    to_load.delete();
    to_sum.delete();
    sum_due.delete();
    load_wait = 0;
    repeat (cycles) next_cycle();
    rst = 1'b0;
  endtask

  task automatic load_now(input symbol_t symbol);
    descriptor_load = 1'b1;
    descriptor_tag = symbol.tag;
    descriptor_port_count = symbol.port_count;
    descriptor_filter_shift = symbol.shift;
    descriptor_frame_error = symbol.frame_error;
    descriptor_marked = symbol.marked;
    descriptor_lag_i = symbol.lag_i;
    descriptor_lag_q = symbol.lag_q;
    next_cycle();
    descriptor_load = 1'b0;
    sum_valid = 1'b1;
    sum_i = symbol.sum_i;
    sum_q = symbol.sum_q;
    next_cycle();
    sum_valid = 1'b0;
  endtask

  initial begin : main
    symbol_t symbol;
    $display("test tracking_filter");
    next_cycle();
    reset_pulse(4);
    repeat (20) next_cycle();
    if (descriptor_space !== 1'b1 || request_valid !== 1'b0 || result_reserve !== 1'b0)
      fail("filter not idle after reset");

    // one branch-symbol at a time
    frame_error_rate = 0;
    marked_rate = 0;
    for (int i = 0; i < 8; i++) play(1);

    // full rate, a few branches so that entries are averaged
    frame_error_rate = 32;
    marked_rate = 16;
    play(60);

    // result and CORDIC back-pressure, slow sums
    ready_rate = 128;
    space_rate = 160;
    sum_delay = 200;
    load_gap = 30;
    play(80);
    sum_delay = 20;
    load_gap = 1;

    // clears in random cycles
    clear_rate = 4;
    ready_rate = 200;
    play(80);

    // one branch back to back, each update reading the one before
    branches = 1;
    frame_error_rate = 0;
    marked_rate = 0;
    play(30);
    branches = 4;

    // no result space for a while
    begin
      int held;
      held = updates;
      repeat (4) to_load.push_back(make_symbol());
      space_rate = 0;
      repeat (300) drive_cycle();
      if (updates != held) fail("update started without result space");
      space_rate = 256;
      drain();
    end

    // A core reset in mid-traffic drops the queue and the seeded flags. The SRAM keeps stale data, which
    // the next update of each entry must not use.
    frame_error_rate = 32;
    marked_rate = 16;
    repeat (10) to_load.push_back(make_symbol());
    repeat (150) drive_cycle();
    reset_pulse(2);
    repeat (10) next_cycle();
    play(40);

    // The loads below break the descriptor_space rule on purpose, so that an entry with a framing error
    // and its sums lands on the head entry while it is being updated. The pass-2 control never does this,
    // so only the head rule is checked until the reset.
    checking = 1'b0;
    request_ready = 1'b0;
    result_space = 1'b1;
    frame_error_rate = 0;
    marked_rate = 0;
    load_now(make_symbol());
    repeat (20) next_cycle();
    if (request_valid !== 1'b1) fail("bench: first entry not waiting for the CORDIC");
    load_now(make_symbol());
    if (descriptor_space !== 1'b0) fail("bench: queue not full");
    symbol = make_symbol();
    symbol.frame_error = 1'b1;
    load_now(symbol);
    repeat (10) next_cycle();
    request_ready = 1'b1;
    repeat (40) next_cycle();
    reset_pulse(2);
    checking = 1'b1;
    repeat (10) next_cycle();
    play(10);

    if (averaged < 50 || marked_updates < 10 || dropped < 10 || clears < 10)
      fail($sformatf("bench: too few cases (%0d averaged, %0d marked, %0d dropped, %0d clears)", averaged,
                     marked_updates, dropped, clears));
    $display("%0d port updates, %0d averaged, %0d marked, %0d dropped entries, %0d writes, %0d requests, %0d clears",
             updates, averaged, marked_updates, dropped, writes, requests, clears);
    $display("%0d clk cycles", clk_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
