`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 4
);

  import pca_registers_pkg::*;

  localparam int BEATS = 408;
  localparam int BRANCH_CYCLES = BEATS * 4 / LANES;
  localparam real DRIVE_NS = 0.1;

  // clocks, hclk offset so that no edge meets one of clk
  longint clk_cycle = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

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

  initial begin : fabric_clock
    #0.37;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [95:0] s_axis_tdata = '0;
  logic [13:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  wire ahb_hready = ahb_hreadyout;

  pca_top #(.LANES(LANES)) dut (.*);

  // failure
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (%0.3f ns, clk cycle %0d)", reason, $realtime, clk_cycle);
    failed = 1'b1;
    $finish;
  endfunction

  initial begin : watchdog
    #1000000.0;
    fail("watchdog: run longer than 1 ms");
  end

  // case files
  typedef struct {
    bit host;
    logic [15:0] address;
    logic [31:0] value;
    logic [13:0] tuser;
    bit tlast;
    logic [95:0] tdata;
    bit opens;
    bit paced;
  } step_t;

  string folder;
  logic [127:0] zc[$];
  step_t steps[$];
  logic [64:0] expected[$];

  function automatic int open_file(input string name);
    int file;
    file = $fopen({folder, name}, "r");
    if (file == 0) fail({"cannot open ", folder, name});
    return file;
  endfunction

  function automatic bit comment(input string line);
    return line.len() < 2 || line.getc(0) == "#";
  endfunction

  task automatic read_case();
    int file;
    int last;
    string line;
    step_t step;
    logic [127:0] word;
    logic [63:0] data;

    file = open_file("zc.hex");
    while ($fgets(line, file)) begin
      if (comment(line)) continue;
      if ($sscanf(line, "%h", word) != 1) fail({"bad zc.hex line: ", line});
      zc.push_back(word);
    end
    $fclose(file);

    file = open_file("stream.txt");
    while ($fgets(line, file)) begin
      if (comment(line)) continue;
      step = '{default: '0};
      if (line.getc(0) == "C") begin
        step.host = 1'b1;
        if ($sscanf(line, "C %h %h", step.address, step.value) != 2) fail({"bad stream.txt line: ", line});
      end else if ($sscanf(line, "B %h %d %h", step.tuser, last, step.tdata) == 3) begin
        step.tlast = last[0];
      end else begin
        fail({"bad stream.txt line: ", line});
      end
      steps.push_back(step);
    end
    $fclose(file);

    file = open_file("expected.txt");
    while ($fgets(line, file)) begin
      if (comment(line)) continue;
      if ($sscanf(line, "%h %d", data, last) != 2) fail({"bad expected.txt line: ", line});
      expected.push_back({last[0], data});
    end
    $fclose(file);
  endtask

  // A branch-symbol is paced when it is 408 beats long and nothing but beats stands between its beat 0
  // and the next one, because only then is the ingress offered a beat in every cycle.
  function automatic void mark_branch_symbols();
    int beat = -1;
    int opener = -1;
    int length = 0;
    bit clean = 1'b0;
    foreach (steps[index]) begin
      if (steps[index].host) begin
        clean = 1'b0;
        continue;
      end
      if (beat < 0) begin
        if (opener >= 0) steps[opener].paced = clean && length == BEATS;
        steps[index].opens = 1'b1;
        opener = index;
        clean = 1'b1;
        beat = 0;
      end
      beat++;
      if (steps[index].tlast || beat == BEATS) begin
        length = beat;
        beat = -1;
      end
    end
  endfunction

  // AHB master, one transfer at a time
  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] value,
                     output logic [31:0] data);
    int waits = 0;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);

    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    do begin
      @(posedge hclk);
      if (++waits > 200) fail($sformatf("AHB access to %04h hangs", address));
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB %s of %04h ended with ERROR", write ? "write" : "read", address));
    data = ahb_hrdata;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    bus(1'b1, address, value, data);
  endtask

  // results, m_axis_tready always high
  bit results_on = 1'b0;
  int results = 0;

  always @(posedge clk) begin
    if (results_on && m_axis_tvalid === 1'b1) begin
      if (results >= expected.size())
        fail($sformatf("result %0d (%h) beyond the %0d of expected.txt", results, m_axis_tdata, expected.size()));
      else if ({m_axis_tlast, m_axis_tdata} !== expected[results])
        fail($sformatf("result %0d is %h last %b, expected %h last %b", results, m_axis_tdata, m_axis_tlast,
                       expected[results][63:0], expected[results][64]));
      results++;
    end
  end

  // ingress pace
  longint opened_cycle = 0;
  bit measuring = 1'b0;
  int branch_symbol = -1;
  int paced_count = 0;
  longint cycles = 0;
  longint back_to_back = -1;

  task automatic check_back_to_back();
    if (back_to_back >= 0)
      fail($sformatf("ingress pace: a beat accepted in clk cycle %0d right after another, at %0d lanes",
                     back_to_back, LANES));
  endtask

  task automatic accepted(input step_t step, input longint previous);
    if (LANES == 2 && clk_cycle == previous + 1 && back_to_back < 0) back_to_back = clk_cycle;
    if (!step.opens) return;
    if (measuring) begin
      cycles = clk_cycle - opened_cycle;
      $display("- branch-symbol %0d: %0d cycles from beat 0 to the next beat 0", branch_symbol, cycles);
      if (cycles != BRANCH_CYCLES)
        fail($sformatf("ingress pace: branch-symbol %0d took %0d cycles from beat 0 to the next beat 0, expected %0d",
                       branch_symbol, cycles, BRANCH_CYCLES));
      paced_count++;
    end
    check_back_to_back();
    branch_symbol++;
    measuring = step.paced;
    opened_cycle = clk_cycle;
  endtask

  // stream, tvalid high whenever a beat is waiting
  task automatic play_stream();
    longint previous = -2;
    int waits;
    foreach (steps[index]) begin
      if (steps[index].host) begin
        s_axis_tvalid = 1'b0;
        bus_write(steps[index].address, steps[index].value);
        @(posedge clk);
        #(DRIVE_NS);
        continue;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tuser = steps[index].tuser;
      s_axis_tlast = steps[index].tlast;
      s_axis_tdata = steps[index].tdata;
      waits = 0;
      do begin
        @(posedge clk);
        if (++waits > 10000) fail($sformatf("stream line %0d not accepted in 10000 cycles", index));
      end while (s_axis_tready !== 1'b1);
      accepted(steps[index], previous);
      previous = clk_cycle;
      #(DRIVE_NS);
    end
    s_axis_tvalid = 1'b0;
    check_back_to_back();
  endtask

  initial begin : stimulus
    string name;
    logic [31:0] data;

    if (LANES != 2 && LANES != 4) fail($sformatf("LANES is %0d, only 2 and 4 are built", LANES));
    if ($value$plusargs("case=%s", name)) folder = {"tests/cases/", name, "/"};
    else if ($value$plusargs("folder=%s", name)) folder = {name, "/"};
    else fail("no +case=NAME or +folder=PATH");
    read_case();
    mark_branch_symbols();
    $display("case %s at %0d lanes: %0d ZC words, %0d stream lines, %0d results", name, LANES, zc.size(),
             steps.size(), expected.size());

    // both resets, then the bus
    #40.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    bus(1'b0, ID_ADDRESS, '0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after reset", data));
    results_on = 1'b1;

    // ZC load with the ingress disabled
    foreach (zc[word])
      for (int part = 0; part < 4; part++)
        bus_write(ZC_ADDRESS + 16'(16 * word + 4 * part), zc[word][32 * part +: 32]);

    @(posedge clk);
    #(DRIVE_NS);
    play_stream();

    // every result, then none
    repeat (10000) begin
      if (results >= expected.size()) break;
      @(posedge clk);
    end
    if (results < expected.size()) fail($sformatf("missing results: %0d of %0d arrived", results, expected.size()));
    repeat (600) @(posedge clk);

    if (paced_count == 0) fail("no branch-symbol was offered at full load, so the pace went unchecked");
    $display("FIGURE cycles_per_branch_symbol %0d over %0d branch-symbols at %0d lanes", cycles, paced_count, LANES);
    $display("%0d results, %0d clk cycles", results, clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
