`timescale 1ns/1ps

module cordic_tb;

  localparam int INFO_WIDTH = 19;
  localparam int ITERATIONS = 16;
  localparam int LATENCY = 20;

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
  logic priority_valid = 1'b0;
  logic [23:0] priority_x = '0;
  logic [23:0] priority_y = '0;
  logic [INFO_WIDTH-1:0] priority_info = '0;
  logic request_valid = 1'b0;
  logic [23:0] request_x = '0;
  logic [23:0] request_y = '0;
  logic [INFO_WIDTH-1:0] request_info = '0;
  logic request_ready;
  logic result_valid;
  logic [INFO_WIDTH-1:0] result_info;
  logic [15:0] result_angle;
  logic [15:0] result_magnitude;

  cordic #(.INFO_WIDTH(INFO_WIDTH)) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .priority_valid(priority_valid),
    .priority_x(priority_x),
    .priority_y(priority_y),
    .priority_info(priority_info),
    .request_valid(request_valid),
    .request_x(request_x),
    .request_y(request_y),
    .request_info(request_info),
    .request_ready(request_ready),
    .result_valid(result_valid),
    .result_info(result_info),
    .result_angle(result_angle),
    .result_magnitude(result_magnitude)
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

  // reference model from the vectoring equations of the specification
  logic [19:0] arctangent [ITERATIONS];

  initial begin : arctangent_table
    for (int i = 0; i < ITERATIONS; i++) begin
      arctangent[i] = 20'($rtoi($floor($atan(2.0 ** (-i)) / (2.0 * $acos(-1.0)) * 1048576.0 + 0.5)));
    end
  end

  function automatic logic [31:0] convert(input logic [23:0] x_in, input logic [23:0] y_in);
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] x_next;
    logic [19:0] z;
    logic [19:0] angle;
    longint magnitude;
    if (x_in[23]) begin
      x = -26'($signed(x_in));
      y = -26'($signed(y_in));
      z = 20'h80000;
    end else begin
      x = 26'($signed(x_in));
      y = 26'($signed(y_in));
      z = 20'h00000;
    end
    for (int i = 0; i < ITERATIONS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + arctangent[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - arctangent[i];
      end
      x = x_next;
    end
    angle = z + 20'd8;
    magnitude = (longint'(x) * 39797 + 64'sd8388608) >>> 24;
    return {angle[19:4], 16'(magnitude)};
  endfunction

  // scoreboard
  typedef struct packed {
    logic [INFO_WIDTH-1:0] info;
    logic [23:0] x;
    logic [23:0] y;
    longint due;
  } operation_t;

  operation_t pending [$];
  longint last_accept = -1000;
  int results = 0;
  int lone_closures = 0;

  // Power intent of the clock gate, checked in every cycle. The enable must be high exactly when a request is
  // offered, when an operation accepted in the last LATENCY cycles is still in the pipeline (its result cycle
  // included) and in reset, and low in every other cycle.
  always @(negedge clk) begin : monitor
    logic expected_enable;
    operation_t operation;
    logic [31:0] expected;

    expected_enable = rst | priority_valid | request_valid | (clk_cycle - last_accept <= LATENCY);
    if (rst) begin
      pending.delete();
      last_accept = -1000;
    end else begin
      if (pending.size() > 0 && pending[0].due <= clk_cycle && result_valid !== 1'b1)
        fail($sformatf("no result for info %05h %0d cycles after its request", pending[0].info, LATENCY));
      if (result_valid === 1'b1) begin
        if (pending.size() == 0) fail("result with no operation in flight");
        operation = pending.pop_front();
        if (operation.due != clk_cycle)
          fail($sformatf("result for info %05h after %0d cycles, expected %0d", operation.info,
                         LATENCY - (operation.due - clk_cycle), LATENCY));
        expected = convert(operation.x, operation.y);
        if (result_info !== operation.info)
          fail($sformatf("result info %05h, expected %05h", result_info, operation.info));
        if ({result_angle, result_magnitude} !== expected)
          fail($sformatf("(%06h, %06h) gives angle %04h magnitude %04h, expected %04h %04h", operation.x, operation.y,
                         result_angle, result_magnitude, expected[31:16], expected[15:0]));
        results++;
      end else if (result_valid !== 1'b0) begin
        fail("result_valid unknown");
      end

      // slope requests win the arbiter
      if (request_ready !== ~priority_valid) fail("request_ready is not the inverse of priority_valid");
      if (priority_valid) begin
        pending.push_back('{priority_info, priority_x, priority_y, clk_cycle + LATENCY});
        last_accept = clk_cycle;
      end else if (request_valid) begin
        pending.push_back('{request_info, request_x, request_y, clk_cycle + LATENCY});
        last_accept = clk_cycle;
      end
    end

    if (dut.u_clock_gate.enable !== expected_enable)
      fail($sformatf("clock gate enable is %b with %0d operations in flight, expected %b",
                     dut.u_clock_gate.enable, pending.size(), expected_enable));
  end

  // stimulus
  logic [31:0] random_state = 32'h1;
  logic [INFO_WIDTH-1:0] tag = '0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  localparam logic [23:0] EXTREMES [8] = '{
    24'h000000, 24'h000001, 24'hffffff, 24'h7fffff, 24'h800000, 24'h800001, 24'h400000, 24'hc00000
  };

  // mostly random values of random size, one in eight an extreme
  function automatic logic [23:0] operand();
    logic [31:0] pick;
    pick = next_random();
    if (pick[2:0] == 3'd0) return EXTREMES[pick[5:3]];
    return 24'($signed(next_random()) >>> (8 + pick[10:6] % 24));
  endfunction

  function automatic logic [INFO_WIDTH-1:0] next_tag();
    tag = tag + 1'b1;
    return tag;
  endfunction

  task automatic offer_priority(input logic [23:0] x, input logic [23:0] y);
    priority_valid = 1'b1;
    priority_x = x;
    priority_y = y;
    priority_info = next_tag();
  endtask

  task automatic offer_request(input logic [23:0] x, input logic [23:0] y);
    request_valid = 1'b1;
    request_x = x;
    request_y = y;
    request_info = next_tag();
  endtask

  task automatic idle(input int cycles);
    priority_valid = 1'b0;
    request_valid = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  // A request stays offered until the arbiter takes it. Rates are in 1/256 per cycle.
  task automatic traffic(input int cycles, input int priority_rate, input int request_rate, input bit drain = 1'b1);
    repeat (cycles) begin
      if (request_valid && !priority_valid) request_valid = 1'b0;
      if (next_random() % 256 < priority_rate) offer_priority(operand(), operand());
      else priority_valid = 1'b0;
      if (!request_valid && next_random() % 256 < request_rate) offer_request(operand(), operand());
      next_cycle();
    end
    if (!drain) return;
    while (request_valid && priority_valid) begin
      priority_valid = 1'b0;
      next_cycle();
    end
    idle(LATENCY + 5);
  endtask

  // a lone operation must let the gate close after its result
  task automatic lone(input bit slope, input logic [23:0] x, input logic [23:0] y);
    if (slope) offer_priority(x, y);
    else offer_request(x, y);
    next_cycle();
    idle(LATENCY + 4);
    if (pending.size() != 0) fail("lone operation still in flight");
    if (dut.u_clock_gate.enable !== 1'b0) fail("clock gate enable high after a lone operation");
    lone_closures++;
  endtask

  initial begin : main
    $display("test cordic");
    next_cycle();
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;
    idle(30);

    // lone operations on each input
    for (int i = 0; i < 8; i++) begin
      lone(1'b1, operand(), operand());
      lone(1'b0, operand(), operand());
    end

    // groups as the pass-2 control and the tracking filter send them
    for (int i = 0; i < 20; i++) begin
      offer_request(operand(), operand());
      for (int slope = 0; slope < 4; slope++) begin
        offer_priority(operand(), operand());
        next_cycle();
      end
      priority_valid = 1'b0;
      next_cycle();
      offer_request(operand(), operand());
      next_cycle();
      idle(1 + next_random() % 30);
    end

    // every pair of extremes, back to back
    for (int x = 0; x < 8; x++) begin
      for (int y = 0; y < 8; y++) begin
        offer_request(EXTREMES[x], EXTREMES[y]);
        next_cycle();
      end
    end
    idle(LATENCY + 5);

    // random traffic from light to saturated
    traffic(3000, 8, 8);
    traffic(3000, 40, 100);
    traffic(2000, 128, 255);
    traffic(2000, 0, 255);

    // a reset with operations in flight drops them
    traffic(15, 60, 200, 1'b0);
    if (pending.size() == 0) fail("no operation in flight before the reset");
    rst = 1'b1;
    priority_valid = 1'b0;
    request_valid = 1'b0;
    repeat (2) next_cycle();
    rst = 1'b0;
    idle(LATENCY + 10);
    lone(1'b0, 24'h123456, 24'hedcba9);

    if (pending.size() != 0) fail("operations left in flight at the end");
    $display("%0d results, %0d lone operations", results, lone_closures);
    $display("%0d clk cycles", clk_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
