`timescale 1ns/1ps

module pca_tb;

  import pca_registers_pkg::*;

  localparam int BEATS = 408;
  localparam int ZC_WORDS = 204;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  localparam real MINIMUM_RESET_NS = 32.0;

  // clocks
  real period_ns = 1.0;
  real clk_edge_time = -1.0;
  real hclk_edge_time = -1.0;
  longint clk_cycle = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_cycle = clk_cycle + 1;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // the fabric clock starts 0.37 ns late so that its edges never meet the core clock's
  initial begin : fabric_clock
    #0.37;
    forever begin
      hclk_edge_time = $realtime;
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
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pca_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure and progress
  bit failed = 1'b0;
  real progress_time = 0.0;
  string test_name = "";

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s: %s (%0.3f ns, clk cycle %0d)", test_name, reason, $realtime, clk_cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  // a run that stops moving for 20 us, or that runs past 800 us, has hung
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime - progress_time > 20000.0) begin
        fail("watchdog: no beat, result or bus transfer for 20 us");
      end
      if ($realtime > 800000.0) begin
        fail("watchdog: run longer than 800 us");
      end
    end
  end

  // seeded random numbers, independent of the simulator
  logic [31:0] random_state = 32'h2545f491;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // case files
  typedef struct packed {
    logic host;
    logic [13:0] tuser;
    logic tlast;
    logic [95:0] tdata;
    logic [15:0] address;
    logic [31:0] value;
  } step_t;

  step_t steps[$];
  logic [127:0] zc_words[ZC_WORDS];
  logic [64:0] expected[$];
  string case_name = "";
  int case_branch_symbols = 0;
  int case_frame_errors = 0;
  int frame_error_known[$];
  int frame_error_closings[$];

  function automatic bit skipped_line(input string line);
    if (line.len() == 0) return 1'b1;
    return line.getc(0) == "#" || line.getc(0) == "\n" || line.getc(0) == " ";
  endfunction

  task automatic read_zc(input string path);
    int file;
    int count;
    string line;
    logic [127:0] word;
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (skipped_line(line)) continue;
      if ($sscanf(line, "%h", word) != 1 || count >= ZC_WORDS) fail({"bad line in ", path, ": ", line});
      zc_words[count] = word;
      count++;
    end
    $fclose(file);
    if (count != ZC_WORDS) fail($sformatf("%s holds %0d words, expected %0d", path, count, ZC_WORDS));
  endtask

  task automatic read_stream(input string path);
    int file;
    int last;
    string line;
    step_t step;
    logic [13:0] tuser;
    logic [95:0] tdata;
    logic [15:0] address;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    steps.delete();
    while ($fgets(line, file) != 0) begin
      if (skipped_line(line)) continue;
      step = '0;
      if (line.getc(0) == "B") begin
        if ($sscanf(line, "B %h %d %h", tuser, last, tdata) != 3) fail({"bad line in ", path, ": ", line});
        step.tuser = tuser;
        step.tlast = last[0];
        step.tdata = tdata;
      end else if (line.getc(0) == "C") begin
        if ($sscanf(line, "C %h %h", address, value) != 2) fail({"bad line in ", path, ": ", line});
        step.host = 1'b1;
        step.address = address;
        step.value = value;
      end else begin
        fail({"bad line in ", path, ": ", line});
      end
      steps.push_back(step);
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int file;
    int last;
    string line;
    logic [63:0] data;
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    expected.delete();
    while ($fgets(line, file) != 0) begin
      if (skipped_line(line)) continue;
      if ($sscanf(line, "%h %d", data, last) != 2) fail({"bad line in ", path, ": ", line});
      expected.push_back({last[0], data});
    end
    $fclose(file);
  endtask

  // Framing as the specification defines it, to know the branch-symbol and error counts. Beats are numbered
  // from 1 in stream order, and each framing error keeps the beat that decides it and the beat that closes it.
  function automatic void count_branch_symbols();
    bit open;
    bit bad;
    int beat;
    int beats;
    int known;
    logic [13:0] first_tuser;
    open = 1'b0;
    bad = 1'b0;
    beat = 0;
    beats = 0;
    known = 0;
    first_tuser = '0;
    case_branch_symbols = 0;
    case_frame_errors = 0;
    frame_error_known.delete();
    frame_error_closings.delete();
    foreach (steps[index]) begin
      if (steps[index].host) continue;
      beats++;
      if (!open) begin
        open = 1'b1;
        beat = 0;
        bad = 1'b0;
        known = 0;
        first_tuser = steps[index].tuser;
      end else begin
        beat++;
      end
      if (!bad && steps[index].tuser != first_tuser) begin
        bad = 1'b1;
        known = beats;
      end
      if (steps[index].tlast || beat == BEATS - 1) begin
        if (beat != BEATS - 1 || !steps[index].tlast) bad = 1'b1;
        open = 1'b0;
        case_branch_symbols++;
        if (bad) begin
          case_frame_errors++;
          frame_error_known.push_back(known == 0 ? beats : known);
          frame_error_closings.push_back(beats);
        end
      end
    end
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    read_zc({folder, "zc.hex"});
    read_stream({folder, "stream.txt"});
    read_expected({folder, "expected.txt"});
    count_branch_symbols();
    $display("case %s: %0d steps, %0d branch-symbols, %0d framing errors, %0d results", name, steps.size(),
             case_branch_symbols, case_frame_errors, expected.size());
  endtask

  // core reset window and ingress state seen from the ports
  logic core_sync_first = 1'b1;
  logic core_sync_second = 1'b1;
  logic fabric_sync_first = 1'b1;
  logic fabric_sync_second = 1'b1;
  int fabric_reset_edges = 0;
  bit checks_on = 1'b0;
  bit ingress_closed = 1'b1;

  // ingress and results
  int beats_accepted = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  int stall_cycles = 0;
  int stall_run = 0;
  int results_checked = 0;
  int sink_mode = SINK_READY;
  int sink_percent = 100;
  bit result_waiting = 1'b0;
  logic [64:0] result_held = '0;

  always @(posedge clk) begin
    m_axis_tready <= sink_mode == SINK_READY || (sink_mode == SINK_RANDOM && random_below(100) < sink_percent);
  end

  always @(posedge clk) begin
    if (checks_on) begin
      if (!core_sync_second) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready not low while the core is in reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low while the core is in reset");
      end
      if (ingress_closed && s_axis_tready !== 1'b0) fail("s_axis_tready not low while the ingress is disabled");
      if (result_waiting && core_sync_second) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the result was accepted");
        if ({m_axis_tlast, m_axis_tdata} !== result_held) fail("m_axis_tdata or m_axis_tlast changed while stalled");
      end
    end

    result_waiting = m_axis_tvalid && !m_axis_tready;
    result_held = {m_axis_tlast, m_axis_tdata};

    if (s_axis_tvalid && s_axis_tready) begin
      if (beats_accepted == 0) first_beat_cycle = clk_cycle;
      last_beat_cycle = clk_cycle;
      beats_accepted++;
      progress_time = $realtime;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      stall_run++;
    end else begin
      stall_run = 0;
    end

    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      if (results_checked >= expected.size()) begin
        fail($sformatf("unexpected result %016h last %0d after all %0d results of case %s", m_axis_tdata,
                       m_axis_tlast, expected.size(), case_name));
      end
      if ({m_axis_tlast, m_axis_tdata} !== expected[results_checked]) begin
        fail($sformatf("result %0d of case %s is %016h last %0d, expected %016h last %0d", results_checked,
                       case_name, m_axis_tdata, m_axis_tlast, expected[results_checked][63:0],
                       expected[results_checked][64]));
      end
      results_checked++;
      progress_time = $realtime;
    end

    if (!core_sync_second) ingress_closed = 1'b1;
    core_sync_second = core_sync_first;
    core_sync_first = rst_n;
  end

  // AHB-Lite slave protocol, checked on every fabric clock edge
  bit bus_data_phase = 1'b0;
  bit bus_error_first = 1'b0;
  logic hresetn_last = 1'b0;

  // data phase of an access to the core, for the read data check
  bit core_access = 1'b0;
  bit core_access_settles = 1'b0;
  bit core_access_answered = 1'b0;
  bit core_access_abandoned = 1'b0;
  int core_access_edges = 0;
  int read_data_change_edge = -1;
  logic [31:0] read_data_last = '0;
  logic bridge_reset_last = 1'b1;

  always @(posedge hclk) begin
    if (checks_on) begin
      if (!hresetn && fabric_reset_edges >= 1 && {ahb_hreadyout, ahb_hresp} !== 2'b10) begin
        fail("ahb_hreadyout low or ERROR while hresetn is low");
      end
      if (!fabric_sync_second && fabric_reset_edges >= 1 && irq !== 1'b0) fail("irq high during the fabric reset");
      if (hresetn && hresetn_last) begin
        if (bus_error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response without its second cycle");
        if (!bus_error_first && ahb_hresp && ahb_hreadyout) fail("ERROR response without its first cycle");
        if (!bus_data_phase && (!ahb_hreadyout || ahb_hresp)) fail("IDLE or unselected transfer not given zero-wait OKAY");
      end
    end

    bus_error_first = hresetn && ahb_hresp && !ahb_hreadyout;
    if (!hresetn) begin
      bus_data_phase = 1'b0;
    end else if (ahb_hreadyout) begin
      bus_data_phase = ahb_hsel && ahb_htrans[1];
    end
    hresetn_last = hresetn;

    // ahb_hrdata moves only at the acknowledgement edge
    if (core_access) core_access_edges++;
    if (checks_on && ahb_hrdata !== read_data_last) begin
      if (core_access_abandoned) begin
        if (bridge_reset_last) fail("ahb_hrdata changed during the fabric reset");
      end else if (!core_access || core_access_answered) begin
        fail("ahb_hrdata changed outside the data phase of an access to the core");
      end else if (read_data_change_edge >= 0) begin
        fail("ahb_hrdata changed twice in one access");
      end
      read_data_change_edge = core_access_edges;
    end
    if (core_access && !core_access_answered && !core_access_abandoned && (ahb_hreadyout || ahb_hresp)) begin
      core_access_answered = 1'b1;
      if (checks_on && read_data_change_edge >= 0 &&
          read_data_change_edge != core_access_edges - (core_access_settles && !ahb_hresp ? 4 : 1)) begin
        fail($sformatf("ahb_hrdata changed %0d hclk edges before the response", core_access_edges - read_data_change_edge));
      end
    end
    if (!hresetn && core_access) core_access_abandoned = 1'b1;
    if (core_access_abandoned && !fabric_sync_second) core_access = 1'b0;
    if (hresetn && ahb_hreadyout && (!core_access || core_access_answered)) begin
      core_access = ahb_hsel && ahb_htrans[1] && ahb_hsize == 3'd2;
      core_access_settles = ahb_hwrite && (ahb_haddr == IRQ_STATUS_ADDRESS || ahb_haddr == IRQ_ENABLE_ADDRESS);
      core_access_answered = 1'b0;
      core_access_abandoned = 1'b0;
      core_access_edges = 0;
      read_data_change_edge = -1;
    end
    read_data_last = ahb_hrdata;
    bridge_reset_last = !fabric_sync_second;

    if (!fabric_sync_second) begin
      fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
    fabric_sync_second = fabric_sync_first;
    fabric_sync_first = hresetn;
  end

  // AHB-Lite master
  bit bus_busy = 1'b0;
  logic bus_irq_at_done = 1'b0;
  int bus_address_waits = 0;

  // Non-blocking assignments in tasks run as blocking ones under the simulator, so every input is driven
  // DRIVE_NS after the clock edge instead of at it.
  localparam real DRIVE_NS = 0.1;

  task automatic after_hclk_edge();
    if (hclk_edge_time != $realtime) @(posedge hclk);
    #(DRIVE_NS);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // Drives the address phase at once when immediate is set, else just after an hclk edge. The master gives
  // up on a transfer as soon as it samples hresetn low, as AHB requires.
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] value,
                              input logic [2:0] size, input bit immediate, output logic [31:0] data,
                              output int response);
    int waits;
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    if (!immediate) after_hclk_edge();
    data = '0;
    response = ABORTED;
    if (!hresetn) begin
      @(posedge hclk);
      bus_busy = 1'b0;
      return;
    end
    if (write && address == CTRL_ADDRESS && value[0]) ingress_closed = 1'b0;

    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    bus_address_waits = 0;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_NS);
        bus_idle();
        bus_busy = 1'b0;
        return;
      end
      waits++;
      if (waits > 200) fail($sformatf("address phase to %04h never accepted", address));
    end while (!ahb_hreadyout);
    bus_address_waits = waits - 1;

    #(DRIVE_NS);
    bus_idle();
    if (write) ahb_hwdata = value;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_NS);
        bus_idle();
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        response = ahb_hresp === 1'b0 ? OKAY : ERROR;
        data = ahb_hrdata;
        bus_irq_at_done = irq;
        break;
      end
      waits++;
      if (waits > 200) fail($sformatf("AHB %s of %04h hangs", write ? "write" : "read", address));
    end
    if (write && address == CTRL_ADDRESS && value[0] && response == ERROR) ingress_closed = 1'b1;
    progress_time = $realtime;
    bus_busy = 1'b0;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    int response;
    bus_transfer(1'b1, address, value, 3'd2, 1'b0, data, response);
    if (response != OKAY) fail($sformatf("write of %08h to %04h ended with %s", value, address, response_name(response)));
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    bus_transfer(1'b0, address, '0, 3'd2, 1'b0, data, response);
    if (response != OKAY) fail($sformatf("read of %04h ended with %s", address, response_name(response)));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    host_read(address, data);
    if (data !== value) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] value,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    int response;
    bus_transfer(write, address, value, size, 1'b0, data, response);
    if (response != ERROR) begin
      fail($sformatf("%s: %s of %04h with hsize %0d ended with %s, expected ERROR", what, write ? "write" : "read",
                     address, size, response_name(response)));
    end
  endtask

  task automatic expect_irq_at_done(input logic level, input string what);
    if (bus_irq_at_done !== level) fail($sformatf("%s: irq is %b when the write completes, expected %b", what,
                                                  bus_irq_at_done, level));
  endtask

  function automatic string response_name(input int response);
    if (response == OKAY) return "OKAY";
    if (response == ERROR) return "ERROR";
    return "no response (reset)";
  endfunction

  function automatic logic [15:0] zc_address(input int word, input int part);
    return ZC_ADDRESS + 16'(16 * word + 4 * part);
  endfunction

  // ZC window
  task automatic load_zc(output bit aborted);
    logic [31:0] data;
    int response;
    aborted = 1'b0;
    for (int word = 0; word < ZC_WORDS; word++) begin
      for (int part = 0; part < 4; part++) begin
        bus_transfer(1'b1, zc_address(word, part), zc_words[word][32*part+:32], 3'd2, 1'b0, data, response);
        if (response == ABORTED) begin
          aborted = 1'b1;
          return;
        end
        if (response != OKAY) fail($sformatf("ZC write of word %0d part %0d ended with ERROR", word, part));
      end
    end
  endtask

  task automatic load_zc_checked();
    bit aborted;
    load_zc(aborted);
    if (aborted) fail("ZC load interrupted");
  endtask

  task automatic expect_zc(input int word);
    for (int part = 0; part < 4; part++) begin
      expect_register(zc_address(word, part), zc_words[word][32*part+:32], $sformatf("ZC word %0d", word));
    end
  endtask

  // ingress source
  bit source_stop = 1'b0;
  bit source_busy = 1'b0;
  int gap_percent = 0;
  bit last_gap_sweep = 1'b0;
  int last_gaps = 0;

  function automatic int gap_length();
    if (gap_percent == 0 || random_below(100) >= gap_percent) return 0;
    if (random_below(8) == 0) return 20 + random_below(60);
    return 1 + random_below(5);
  endfunction

  task automatic run_source();
    int gap;
    logic [31:0] data;
    int response;
    source_busy = 1'b1;
    foreach (steps[index]) begin
      if (source_stop) break;

      // register writes go out between beats, with tvalid low
      if (steps[index].host) begin
        bus_transfer(1'b1, steps[index].address, steps[index].value, 3'd2, 1'b0, data, response);
        if (source_stop) break;
        if (response != OKAY) fail($sformatf("stream write to %04h ended with %s", steps[index].address,
                                             response_name(response)));
        continue;
      end

      // tvalid stays high from one beat to the next unless a gap comes between
      gap = gap_length();
      if (last_gap_sweep && steps[index].tlast) begin
        gap = 8 + 3 * (last_gaps % 24);
        last_gaps++;
      end
      if (clk_edge_time != $realtime) @(posedge clk);
      if (gap > 0) begin
        #(DRIVE_NS);
        s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk);
      end
      #(DRIVE_NS);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = steps[index].tuser;
      s_axis_tlast = steps[index].tlast;
      s_axis_tdata = steps[index].tdata;
      do @(posedge clk); while (s_axis_tready !== 1'b1 && !source_stop);
      if (index + 1 < steps.size() && steps[index + 1].host) begin
        #(DRIVE_NS);
        s_axis_tvalid = 1'b0;
      end
    end
    if (clk_edge_time == $realtime) #(DRIVE_NS);
    s_axis_tvalid = 1'b0;
    source_busy = 1'b0;
  endtask

  task automatic play_source();
    source_stop = 1'b0;
    run_source();
  endtask

  task automatic start_source();
    source_stop = 1'b0;
    source_busy = 1'b1;
    fork
      run_source();
    join_none
  endtask

  task automatic clear_counters();
    beats_accepted = 0;
    stall_cycles = 0;
    results_checked = 0;
  endtask

  task automatic wait_results();
    wait (!source_busy);
    wait (results_checked == expected.size());
    repeat (600) @(posedge clk);
  endtask

  task automatic expect_full_rate();
    if (stall_cycles != 0) fail($sformatf("ingress stalled for %0d cycles with results always accepted", stall_cycles));
  endtask

  // whole case from the ZC load to the last result
  task automatic play_case(input string name, input bit full_rate);
    logic [31:0] errors_before;
    load_case(name);
    load_zc_checked();
    host_read(FRAME_ERRORS_ADDRESS, errors_before);
    clear_counters();
    play_source();
    wait_results();
    if (full_rate) expect_full_rate();
    expect_register(STATUS_ADDRESS, 32'h0, {"STATUS after case ", name});
    expect_register(FRAME_ERRORS_ADDRESS, errors_before + 32'(case_frame_errors), {"FRAME_ERRORS after case ", name});
  endtask

  // resets
  task automatic expect_reset_values(input string what);
    if (s_axis_tready) fail({what, ": s_axis_tready high after reset"});
    if (m_axis_tvalid) fail({what, ": m_axis_tvalid high after reset"});
    if (irq) fail({what, ": irq high after reset"});
    expect_register(ID_ADDRESS, ID_VALUE, {what, ": ID"});
    expect_register(CTRL_ADDRESS, 32'h0, {what, ": CTRL"});
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, {what, ": CONFIG"});
    expect_register(STATUS_ADDRESS, 32'h1, {what, ": STATUS"});
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, {what, ": IRQ_STATUS"});
    expect_register(IRQ_ENABLE_ADDRESS, 32'h0, {what, ": IRQ_ENABLE"});
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, {what, ": FRAME_ERRORS"});
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #40.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    checks_on = 1'b1;
    ingress_closed = 1'b1;
    expect_reset_values("power-up");
  endtask

  // Callers start each pulse 0.2 ns after a clk edge or 0.25 ns after an hclk edge, so that no reset edge
  // meets a clock edge.
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(MINIMUM_RESET_NS);
    if (irq) fail("irq still high at the end of a core reset");
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    #(MINIMUM_RESET_NS);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(MINIMUM_RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    wait (rst_n);
    repeat (2) @(posedge clk);
    @(posedge hclk);
  endtask

  task automatic wait_ingress_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      host_read(STATUS_ADDRESS, data);
      polls++;
      if (polls > 400) fail("STATUS.INGRESS_IDLE never set after CTRL.INGRESS_ENABLE was cleared");
    end while (!data[0]);
    ingress_closed = 1'b1;
  endtask

  // register map with the ingress idle
  task automatic check_register_map();
    host_write(ID_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    host_write(STATUS_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h1, "STATUS after a write");
    host_write(FRAME_ERRORS_ADDRESS, 32'hffff);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after a clearing write");

    // reserved bits
    host_write(CONFIG_ADDRESS, 32'hffffffff);
    expect_register(CONFIG_ADDRESS, 32'h0000ffff, "CONFIG reserved bits");
    host_write(CONFIG_ADDRESS, 32'hffff0000);
    expect_register(CONFIG_ADDRESS, 32'h0, "CONFIG reserved bits");
    host_write(IRQ_ENABLE_ADDRESS, 32'hfffffffc);
    expect_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE reserved bits");
    host_write(IRQ_ENABLE_ADDRESS, 32'hffffffff);
    expect_irq_at_done(1'b0, "IRQ_ENABLE with no event");
    expect_register(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE");
    host_write(IRQ_ENABLE_ADDRESS, 32'h0);
    host_write(CTRL_ADDRESS, 32'hfffffffe);
    expect_register(CTRL_ADDRESS, 32'h0, "CTRL reserved bits");
    host_write(CONFIG_ADDRESS, CONFIG_RESET);

    // unmapped addresses and sizes
    expect_error(1'b0, 16'h0020, '0, 3'd2, "unmapped register");
    expect_error(1'b1, 16'h0020, 32'h1, 3'd2, "unmapped register");
    expect_error(1'b0, 16'h0ffc, '0, 3'd2, "unmapped register");
    expect_error(1'b1, 16'h2000, 32'h1, 3'd2, "address above the ZC window");
    expect_error(1'b0, 16'h8004, '0, 3'd2, "address above the ZC window");
    expect_error(1'b0, 16'hfffc, '0, 3'd2, "address above the ZC window");
    expect_error(1'b0, ID_ADDRESS, '0, 3'd0, "byte read");
    expect_error(1'b0, ID_ADDRESS, '0, 3'd1, "halfword read");
    expect_error(1'b0, ID_ADDRESS, '0, 3'd3, "doubleword read");
    expect_error(1'b1, CONFIG_ADDRESS, 32'h00001111, 3'd1, "halfword write");
    expect_error(1'b1, CONFIG_ADDRESS, 32'h00001111, 3'd0, "byte write");
    expect_error(1'b1, CTRL_ADDRESS, 32'h1, 3'd0, "byte write");
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after writes of the wrong size");
    expect_register(CTRL_ADDRESS, 32'h0, "CTRL after a write of the wrong size");

    // idle, busy and unselected transfers must be zero-wait OKAY and change nothing
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    after_hclk_edge();
    ahb_hsel = 1'b1;
    ahb_haddr = CONFIG_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h00000001;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_haddr = CTRL_ADDRESS;
    @(posedge hclk);
    #(DRIVE_NS);
    bus_idle();
    @(posedge hclk);
    @(posedge hclk);
    bus_busy = 1'b0;
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after idle and unselected transfers");
    expect_register(CTRL_ADDRESS, 32'h0, "CTRL after unselected transfers");
    if (s_axis_tready) fail("s_axis_tready high after unselected transfers");
  endtask

  // interrupt sources and enables once every result is out
  task automatic check_interrupts(input logic [31:0] status);
    logic [31:0] pending;
    pending = status;
    expect_register(IRQ_STATUS_ADDRESS, status, "IRQ_STATUS after the case");
    host_write(IRQ_ENABLE_ADDRESS, 32'h0);
    expect_irq_at_done(1'b0, "IRQ_ENABLE cleared");
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (!status[bit_index]) continue;
      host_write(IRQ_ENABLE_ADDRESS, 32'h1 << bit_index);
      expect_irq_at_done(1'b1, "IRQ_ENABLE set with its event pending");
      if (!pending[1 - bit_index]) begin
        host_write(IRQ_STATUS_ADDRESS, 32'h1 << (1 - bit_index));
        expect_irq_at_done(1'b1, "IRQ_STATUS write of a clear bit");
      end
      host_write(IRQ_STATUS_ADDRESS, 32'h1 << bit_index);
      expect_irq_at_done(1'b0, "IRQ_STATUS cleared");
      pending[bit_index] = 1'b0;
      expect_register(IRQ_STATUS_ADDRESS, pending, "IRQ_STATUS after writing 1 to one bit");
      host_write(IRQ_ENABLE_ADDRESS, 32'h0);
    end
  endtask

  // runs
  task automatic test_workload();
    longint cycles;
    int per_branch;
    play_case("workload", 1'b1);
    cycles = last_beat_cycle - first_beat_cycle + 1;
    per_branch = int'((cycles + longint'(case_branch_symbols) - 1) / longint'(case_branch_symbols));
    $display("ingress cycles %0d for %0d branch-symbols", cycles, case_branch_symbols);
    $display("FIGURE cycles_per_branch %0d", per_branch);
    if (per_branch > BEATS) fail($sformatf("%0d ingress cycles per branch-symbol, more than %0d", per_branch, BEATS));
  endtask

  task automatic test_basic();
    check_register_map();
    load_case("basic");
    load_zc_checked();
    expect_zc(0);
    expect_zc(1);
    expect_zc(101);
    expect_zc(ZC_WORDS - 1);
    host_write(IRQ_ENABLE_ADDRESS, 32'h2);
    expect_irq_at_done(1'b0, "IRQ_ENABLE before any result");
    clear_counters();

    // A gap before each last beat, 8 to 77 cycles, moves the slope requests of a branch-symbol across the
    // conversion requests of the one before, so that the CORDIC arbiter holds the tracking filter back.
    last_gap_sweep = 1'b1;
    play_source();
    wait_results();
    expect_full_rate();
    if (!irq) fail("irq low with BRANCH_DONE set and enabled");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the case");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");
    check_interrupts(32'h2);
  endtask

  task automatic test_backpressure();
    int held_results;
    load_case("basic");
    load_zc_checked();
    clear_counters();
    sink_mode = SINK_HOLD;
    start_source();

    // hold results until the ingress has stopped for 200 cycles
    wait (stall_run >= 200 || !source_busy);
    if (!source_busy) fail("the whole case went in with results held back");
    held_results = results_checked;
    $display("ingress stopped after %0d beats with results held", beats_accepted);
    if (held_results != 0) fail("result accepted while m_axis_tready was low");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    repeat (3000) @(posedge clk);

    // a second, shorter hold in mid-stream
    sink_mode = SINK_HOLD;
    repeat (1500) @(posedge clk);
    sink_mode = SINK_RANDOM;
    sink_percent = 30;
    wait_results();
    sink_mode = SINK_READY;
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the case");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");
  endtask

  task automatic test_gaps();
    gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    play_case("basic", 1'b0);
  endtask

  task automatic test_framing();
    host_write(IRQ_ENABLE_ADDRESS, 32'h1);
    play_case("framing", 1'b0);
    if (case_frame_errors == 0) fail("case framing holds no framing error");
    if (!irq) fail("irq low with FRAME_ERROR set and enabled");
    check_interrupts(expected.size() > 0 ? 32'h3 : 32'h1);
    expect_register(FRAME_ERRORS_ADDRESS, 32'(case_frame_errors), "FRAME_ERRORS after clearing IRQ_STATUS");
  endtask

  // the framing run, then clearing writes to FRAME_ERRORS
  task automatic test_frame_clear();
    int chosen;

    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    test_framing();

    // clear with the ingress idle
    host_write(FRAME_ERRORS_ADDRESS, 32'hffffffff);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after a clearing write");
    repeat (40) @(posedge hclk);
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS some time after a clearing write");

    // The clear goes out once a branch-symbol has a tuser change but before it closes, so its error must
    // count after the clear. That branch-symbol follows an earlier error, and its change comes at least 100
    // beats before it closes.
    chosen = -1;
    foreach (frame_error_closings[error]) begin
      if (chosen < 0 && error > 0 && frame_error_closings[error] - frame_error_known[error] >= 100) chosen = error;
    end
    if (chosen < 0) fail("case framing holds no branch-symbol that is known bad 100 beats before it closes");

    // replay after a core reset, which keeps the ZC
    @(posedge clk);
    #0.2;
    core_reset_pulse();
    wait_core_out_of_reset();
    expect_reset_values("core reset before the replay");
    clear_counters();
    start_source();
    wait (beats_accepted >= frame_error_known[chosen]);
    expect_register(FRAME_ERRORS_ADDRESS, 32'(chosen), "FRAME_ERRORS before the clear");
    host_write(FRAME_ERRORS_ADDRESS, 32'h0);
    $display("FRAME_ERRORS cleared at beat %0d, framing error %0d known at beat %0d and closed at beat %0d",
             beats_accepted, chosen, frame_error_known[chosen], frame_error_closings[chosen]);
    if (beats_accepted >= frame_error_closings[chosen]) begin
      fail($sformatf("clearing write ended at beat %0d, not before the branch-symbol closed at beat %0d",
                     beats_accepted, frame_error_closings[chosen]));
    end
    wait_results();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the replay");
    expect_register(FRAME_ERRORS_ADDRESS, 32'(case_frame_errors - chosen),
                    "FRAME_ERRORS after a clear with a framing error on its way");
  endtask

  task automatic test_saturation();
    play_case("saturation", 1'b1);
  endtask

  task automatic test_shifts();
    play_case("shifts_odd", 1'b1);
    @(posedge clk);
    #0.2;
    core_reset_pulse();
    wait_core_out_of_reset();
    expect_reset_values("core reset between cases");
    play_case("shifts_even", 1'b1);
  endtask

  task automatic test_settings_clear();
    play_case("settings", 1'b1);
    host_write(CTRL_ADDRESS, 32'h0);
    wait_ingress_idle();
    host_write(TRACK_CLEAR_ADDRESS, 32'h1);
    play_case("clear", 1'b1);
  endtask

  task automatic test_disable();
    logic [31:0] data;
    logic [127:0] word;
    int closed_beats;
    load_case("basic");
    load_zc_checked();
    clear_counters();
    start_source();

    // disable in the middle of branch-symbol 2
    wait (beats_accepted >= 2 * BEATS + 120);
    host_write(CTRL_ADDRESS, 32'h0);
    host_read(STATUS_ADDRESS, data);
    if (data[1:0] != 2'b10) fail($sformatf("STATUS %08h with a branch-symbol open and the ingress disabled", data));
    expect_error(1'b0, zc_address(7, 1), '0, 3'd2, "ZC read before ingress idle");
    expect_error(1'b1, zc_address(0, 0), 32'hdeadbeef, 3'd2, "ZC write before ingress idle");
    wait_ingress_idle();
    closed_beats = beats_accepted;
    if (closed_beats != 3 * BEATS) begin
      fail($sformatf("%0d beats accepted when the ingress went idle, expected %0d", closed_beats, 3 * BEATS));
    end

    // once idle, a lone write of part 3 commits the parts held since the last commit
    expect_zc(7);
    host_write(zc_address(5, 3), 32'h13579bdf);
    word = {32'h13579bdf, zc_words[ZC_WORDS - 1][95:0]};
    for (int part = 0; part < 4; part++) begin
      expect_register(zc_address(5, part), word[32*part+:32], "ZC word 5 after a write of part 3 alone");
    end
    for (int part = 0; part < 4; part++) begin
      host_write(zc_address(5, part), zc_words[5][32*part+:32]);
    end
    expect_zc(5);
    expect_zc(0);
    if (beats_accepted != closed_beats) fail("beat accepted with the ingress disabled");

    host_write(CTRL_ADDRESS, 32'h1);
    wait (!source_busy);

    // disable with nothing open: idle follows at once
    host_write(CTRL_ADDRESS, 32'h0);
    host_read(STATUS_ADDRESS, data);
    if (!data[0]) fail($sformatf("STATUS %08h right after disabling a stopped stream", data));
    ingress_closed = 1'b1;
    expect_zc(ZC_WORDS - 1);
    wait_results();
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");
  endtask

  task automatic test_reset_core();
    int deltas[14] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    bit write;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] data;
    int response;
    int target;

    load_case("basic");
    load_zc_checked();

    foreach (deltas[step]) begin
      clear_counters();
      start_source();
      host_write(IRQ_ENABLE_ADDRESS, 32'h3);
      target = 50 + 110 * step + random_below(100);
      wait (beats_accepted >= target);

      write = 1'b1;
      case (step % 4)
        0: begin address = CONFIG_ADDRESS; value = 32'h00001234; reset_value = CONFIG_RESET; end
        1: begin address = CTRL_ADDRESS; value = 32'h1; reset_value = 32'h0; end
        2: begin address = IRQ_ENABLE_ADDRESS; value = 32'h1; reset_value = 32'h0; end
        default: begin address = ID_ADDRESS; value = 32'h0; reset_value = ID_VALUE; write = 1'b0; end
      endcase

      // the reset lands a given number of hclk cycles before or after the address phase
      @(posedge hclk);
      response = OKAY;
      fork
        begin
          if (deltas[step] < 0) repeat (-deltas[step]) @(posedge hclk);
          bus_transfer(write, address, value, 3'd2, 1'b0, data, response);
        end
        begin
          if (deltas[step] > 0) repeat (deltas[step]) @(posedge hclk);
          #0.25;
          source_stop = 1'b1;
          core_reset_pulse();
        end
      join
      if (response == ABORTED) fail("AHB access aborted by a core reset");
      if (deltas[step] <= 0 && response != ERROR) begin
        fail($sformatf("access issued %0d hclk cycles into a core reset ended with OKAY", -deltas[step]));
      end
      if (!write && response == OKAY && data != ID_VALUE) fail($sformatf("ID reads %08h across a core reset", data));
      wait (!source_busy);
      results_checked = 0;

      // first access once the core is out of reset, and no replay later
      wait_core_out_of_reset();
      expect_register(address, reset_value, $sformatf("write %0d cycles from a core reset", deltas[step]));
      expect_reset_values("after a core reset");
      repeat (20) @(posedge hclk);
      expect_register(address, reset_value, $sformatf("write %0d cycles from a core reset, later", deltas[step]));
    end

    // an access right after rst_n rises may still meet the synchronized reset
    @(posedge clk);
    #0.2;
    core_reset_pulse();
    @(posedge hclk);
    bus_transfer(1'b1, CONFIG_ADDRESS, 32'h00004321, 3'd2, 1'b0, data, response);
    if (response == ABORTED) fail("AHB access aborted by a core reset");
    expect_register(CONFIG_ADDRESS, response == OKAY ? 32'h00004321 : CONFIG_RESET, "write right after a core reset");
    host_write(CONFIG_ADDRESS, CONFIG_RESET);

    // clean run with the ZC kept through the resets
    clear_counters();
    play_source();
    wait_results();
    expect_full_rate();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the case");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    int response;

    load_case("basic");
    load_zc_checked();
    clear_counters();
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    start_source();
    wait (results_checked >= 1);

    for (int delta = 0; delta < 11; delta++) begin
      repeat (20 + random_below(40)) @(posedge hclk);

      // an access in flight when hresetn falls reaches the core at most once and is not completed
      response = OKAY;
      fork
        bus_transfer(delta % 3 != 2, IRQ_ENABLE_ADDRESS, 32'h1, 3'd2, 1'b0, data, response);
        begin
          repeat (delta) @(posedge hclk);
          #0.25;
          fabric_reset_pulse();
        end
      join
      if (response == ERROR) fail($sformatf("access %0d cycles before a fabric reset ended with ERROR", delta));

      // the first access comes as hresetn rises or at the next edge
      bus_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h2, 3'd2, delta % 2 == 0, data, response);
      if (response != OKAY) fail("first write after a fabric reset ended with ERROR");
      if (bus_address_waits != 0) fail("address phase of the first write after a fabric reset not taken at once");
      expect_irq_at_done(1'b1, "IRQ_ENABLE written after a fabric reset");
      expect_register(IRQ_ENABLE_ADDRESS, 32'h2, "read after the first write after a fabric reset");
      repeat (40) @(posedge hclk);
      expect_register(IRQ_ENABLE_ADDRESS, 32'h2, "IRQ_ENABLE some time after a fabric reset");
      host_write(IRQ_ENABLE_ADDRESS, 32'h0);
      expect_irq_at_done(1'b0, "IRQ_ENABLE cleared");
    end

    wait_results();
    sink_mode = SINK_READY;
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the case");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");

    // A core reset clears IRQ_ENABLE behind the last request, so a fabric reset that replays it shows.
    // Both parities of the request toggle are covered.
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) expect_register(ID_ADDRESS, ID_VALUE, "ID");
      host_write(IRQ_ENABLE_ADDRESS, 32'h3);
      @(posedge clk);
      #0.2;
      core_reset_pulse();
      wait_core_out_of_reset();
      repeat (4) @(posedge hclk);
      #0.25;
      fabric_reset_pulse();
      repeat (4) @(posedge hclk);
      expect_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after a core reset and then a fabric reset");
      expect_reset_values("after a core reset and then a fabric reset");
    end
  endtask

  bit poller_stop = 1'b0;
  bit poller_busy = 1'b0;

  task automatic run_poller();
    logic [31:0] data;
    int response;
    poller_busy = 1'b1;
    while (!poller_stop) begin
      bus_transfer(1'b0, ID_ADDRESS, '0, 3'd2, 1'b0, data, response);
      if (response == OKAY && data != ID_VALUE) fail($sformatf("ID reads %08h", data));
      if (poller_stop) break;
      bus_transfer(1'b0, STATUS_ADDRESS, '0, 3'd2, 1'b0, data, response);
      if (response == OKAY && data[31:2] != 0) fail($sformatf("STATUS reads %08h", data));
      if (poller_stop) break;
      bus_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'(random_below(4)), 3'd2, 1'b0, data, response);
      if (poller_stop) break;
      repeat (random_below(6)) @(posedge hclk);
    end
    poller_busy = 1'b0;
  endtask

  task automatic first_access_after_both(input int round);
    logic [31:0] data;
    int response;
    logic [31:0] value;
    value = 32'h00001000 + 32'(round);
    bus_transfer(1'b1, CONFIG_ADDRESS, value, 3'd2, round % 2 == 0, data, response);
    if (response != OKAY) fail("first write after both resets ended with ERROR");
    if (bus_address_waits != 0) fail("address phase of the first write after both resets not taken at once");
    expect_register(CONFIG_ADDRESS, value, "first write after both resets");
    host_write(CONFIG_ADDRESS, CONFIG_RESET);
    expect_reset_values("after both resets");
  endtask

  task automatic test_reset_both();
    bit aborted;
    int target;
    load_case("basic");

    // both resets during the ZC load
    fork
      load_zc(aborted);
      begin
        repeat (300 + random_below(600)) @(posedge hclk);
        @(posedge clk);
        #0.2;
        both_reset_pulse();
      end
    join
    if (!aborted) fail("ZC load not interrupted by the resets");
    first_access_after_both(0);
    load_zc_checked();

    // both resets in mid-traffic, with gaps, back-pressure and host accesses going on
    for (int round = 1; round < 4; round++) begin
      clear_counters();
      gap_percent = 20;
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
      start_source();
      wait (beats_accepted >= 100);
      poller_stop = 1'b0;
      fork
        run_poller();
      join_none
      target = 200 + random_below(2500);
      wait (beats_accepted >= target);
      repeat (random_below(4)) @(posedge hclk);
      @(posedge clk);
      #0.2;
      source_stop = 1'b1;
      poller_stop = 1'b1;
      both_reset_pulse();
      results_checked = 0;
      first_access_after_both(round);
      wait (!source_busy && !poller_busy);
    end

    // clean run with the ZC kept through the resets
    gap_percent = 0;
    sink_mode = SINK_READY;
    clear_counters();
    play_source();
    wait_results();
    expect_full_rate();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the case");
    expect_register(FRAME_ERRORS_ADDRESS, 32'h0, "FRAME_ERRORS after the case");
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "framing": test_framing();
      "frame_clear": test_frame_clear();
      "saturation": test_saturation();
      "shifts": test_shifts();
      "settings_clear": test_settings_clear();
      "disable": test_disable();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      default: fail("unknown test");
    endcase

    $display("%0d clk cycles, %0.1f ns", clk_cycle, $realtime);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
