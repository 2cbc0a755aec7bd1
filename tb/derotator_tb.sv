`timescale 1ns/1ps

module derotator_tb;

  localparam int PIPELINE = 6;
  localparam int SUM_LATENCY = 7;
  localparam int BEATS = 408;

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
  logic word_valid = 1'b0;
  logic word_first = 1'b0;
  logic word_last = 1'b0;
  logic [15:0] estimate = '0;
  logic [16:0] phase_start = '0;
  logic [16:0] phase_step = '0;
  logic sum_valid;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  derotator dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .estimate(estimate),
    .phase_start(phase_start),
    .phase_step(phase_step),
    .sum_valid(sum_valid),
    .sum_i(sum_i),
    .sum_q(sum_q)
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

  // reference model from the sine table and de-rotation of the specification
  int sine_table [257];

  initial begin : sine_values
    for (int i = 0; i <= 256; i++) sine_table[i] = $rtoi($floor(511.0 * $sin(2.0 * $acos(-1.0) * i / 1024.0) + 0.5));
  end

  function automatic int saturate16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  logic [16:0] model_phase;
  logic [16:0] model_step;
  int model_sum_i;
  int model_sum_q;

  task automatic model_word(input logic first, input logic [15:0] word);
    logic [9:0] index;
    int r;
    int sine;
    int cosine;
    int estimate_i;
    int estimate_q;
    int rotated_i;
    int rotated_q;
    if (first) begin
      model_phase = phase_start;
      model_step = phase_step;
    end else begin
      model_phase = model_phase + model_step;
    end
    index = 10'((model_phase + 17'd64) >> 7);
    r = int'(index[7:0]);
    case (index[9:8])
      2'd0: begin sine = sine_table[r]; cosine = sine_table[256 - r]; end
      2'd1: begin sine = sine_table[256 - r]; cosine = -sine_table[r]; end
      2'd2: begin sine = -sine_table[r]; cosine = -sine_table[256 - r]; end
      default: begin sine = -sine_table[256 - r]; cosine = sine_table[r]; end
    endcase
    estimate_i = int'($signed(word[7:0]));
    estimate_q = int'($signed(word[15:8]));
    rotated_i = (estimate_i * cosine - estimate_q * sine + 256) >>> 9;
    rotated_q = (estimate_i * sine + estimate_q * cosine + 256) >>> 9;
    if (first) begin
      model_sum_i = rotated_i;
      model_sum_q = rotated_q;
    end else begin
      model_sum_i = saturate16(model_sum_i + rotated_i);
      model_sum_q = saturate16(model_sum_q + rotated_q);
    end
  endtask

  // scoreboard
  typedef struct packed {
    logic [15:0] sum_i;
    logic [15:0] sum_q;
    longint due;
  } intercept_t;

  intercept_t pending [$];
  longint last_word = -1000;
  longint last_close = -1000;
  int intercepts = 0;
  int saturated = 0;

  // Power intent of the clock gate, checked in every cycle. The enable must be high exactly when a word is
  // offered, when a word accepted in the last PIPELINE cycles is still in the pipeline, in the sum_valid
  // cycle SUM_LATENCY cycles after a last word, and in reset.
  always @(negedge clk) begin : monitor
    logic expected_enable;
    intercept_t intercept;

    expected_enable = rst | word_valid | (clk_cycle - last_word <= PIPELINE) | (clk_cycle - last_close == SUM_LATENCY);
    if (rst) begin
      pending.delete();
      last_word = -1000;
      last_close = -1000;
    end else begin
      if (pending.size() > 0 && pending[0].due <= clk_cycle && sum_valid !== 1'b1)
        fail($sformatf("no sum_valid %0d cycles after the last word", SUM_LATENCY));
      if (sum_valid === 1'b1) begin
        if (pending.size() == 0) fail("sum_valid with no branch-symbol closed");
        intercept = pending.pop_front();
        if (intercept.due != clk_cycle)
          fail($sformatf("sum_valid %0d cycles after the last word, expected %0d",
                         SUM_LATENCY - (intercept.due - clk_cycle), SUM_LATENCY));
        if (sum_i !== intercept.sum_i || sum_q !== intercept.sum_q)
          fail($sformatf("intercept (%04h, %04h), expected (%04h, %04h)", sum_i, sum_q, intercept.sum_i,
                         intercept.sum_q));
        if (intercept.sum_i inside {16'h7fff, 16'h8000} || intercept.sum_q inside {16'h7fff, 16'h8000}) saturated++;
        intercepts++;
      end else if (sum_valid !== 1'b0) begin
        fail("sum_valid unknown");
      end

      if (word_valid) begin
        model_word(word_first, estimate);
        last_word = clk_cycle;
        if (word_last) begin
          pending.push_back('{16'(model_sum_i), 16'(model_sum_q), clk_cycle + SUM_LATENCY});
          last_close = clk_cycle;
        end
      end
    end

    if (dut.u_clock_gate.enable !== expected_enable)
      fail($sformatf("clock gate enable is %b, expected %b", dut.u_clock_gate.enable, expected_enable));
  end

  // stimulus
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // phase as pass 2 sets it from a slope theta, P[0] = 407 theta and a step of -2 theta
  task automatic set_slope(input logic [15:0] theta);
    phase_start = 17'(407 * int'($signed(theta)));
    phase_step = 17'(-2 * int'($signed(theta)));
  endtask

  typedef enum {RANDOM, SMALL, FULL_POSITIVE, FULL_NEGATIVE} pattern_t;

  function automatic logic [15:0] estimate_word(input pattern_t pattern);
    logic [31:0] pick;
    pick = next_random();
    case (pattern)
      SMALL: return {{4{pick[7]}}, pick[7:4], {4{pick[3]}}, pick[3:0]};
      FULL_POSITIVE: return 16'h7f7f;
      FULL_NEGATIVE: return 16'h8080;
      default: return pick[15:0];
    endcase
  endfunction

  // One branch-symbol, with a gap before a word at the given rate (1/256). The phase inputs change only
  // between branch-symbols, since the de-rotator takes them with the first word.
  task automatic branch_symbol(input int beats, input pattern_t pattern, input int gap_rate);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0 && next_random() % 256 < gap_rate) begin
        word_valid = 1'b0;
        repeat (1 + next_random() % 12) next_cycle();
      end
      word_valid = 1'b1;
      word_first = (beat == 0);
      word_last = (beat == beats - 1);
      estimate = estimate_word(pattern);
      next_cycle();
    end
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    estimate = '0;
  endtask

  task automatic idle(input int cycles);
    word_valid = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  initial begin : main
    $display("test derotator");
    next_cycle();
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;
    idle(20);

    // short branch-symbols, each alone in the pipeline
    for (int beats = 1; beats <= 4; beats++) begin
      set_slope(16'(next_random()));
      branch_symbol(beats, RANDOM, 0);
      idle(12);
    end

    // full length at full rate, back to back, then with gaps
    for (int i = 0; i < 6; i++) begin
      set_slope(16'(next_random()));
      branch_symbol(BEATS, RANDOM, 0);
    end
    idle(12);
    for (int i = 0; i < 4; i++) begin
      set_slope(16'(next_random()));
      branch_symbol(BEATS, SMALL, 24);
      idle(next_random() % 10);
    end

    // arbitrary phase, every quadrant
    for (int i = 0; i < 8; i++) begin
      phase_start = 17'(next_random());
      phase_step = 17'(next_random());
      branch_symbol(1 + next_random() % BEATS, RANDOM, 8);
    end
    idle(12);

    // intercept saturation at both ends, rotated by 0, 90 and 180 degrees
    phase_step = 17'd0;
    phase_start = 17'h00000;
    branch_symbol(BEATS, FULL_POSITIVE, 0);
    branch_symbol(BEATS, FULL_NEGATIVE, 0);
    phase_start = 17'h08000;
    branch_symbol(BEATS, FULL_POSITIVE, 0);
    phase_start = 17'h10000;
    branch_symbol(BEATS, FULL_NEGATIVE, 16);
    idle(12);

    // a reset in mid-symbol drops it
    set_slope(16'h1234);
    branch_symbol(100, RANDOM, 0);
    idle(12);
    word_valid = 1'b1;
    word_first = 1'b1;
    next_cycle();
    word_first = 1'b0;
    repeat (3) next_cycle();
    word_valid = 1'b0;
    rst = 1'b1;
    repeat (2) next_cycle();
    rst = 1'b0;
    idle(20);
    set_slope(16'hfedc);
    branch_symbol(BEATS, RANDOM, 0);
    idle(12);

    if (pending.size() != 0) fail("intercepts left in flight at the end");
    if (saturated < 4) fail($sformatf("only %0d intercepts saturated", saturated));
    $display("%0d intercepts, %0d saturated", intercepts, saturated);
    $display("%0d clk cycles", clk_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
