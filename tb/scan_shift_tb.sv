`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_CYCLES = 256;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode with every functional input idle
  pca_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (14'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD hclk = ~hclk;

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit applied [CHAINS][$];
  int total_cycles;
  int seed;
  int failed;

  task automatic shift_and_compare();
    string plusarg;
    int value;

    // A plusarg read straight into an array element comes back empty under
    // the simulator in use (5.046), so each length goes through a local variable.
    total_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      plusarg = $sformatf("length%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(plusarg, value));
      if (value < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        return;
      end
      length[chain] = value;
      if (length[chain] + EXTRA_CYCLES > total_cycles) total_cycles = length[chain] + EXTRA_CYCLES;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // scan_in changes and scan_out is sampled while the clocks are low
    for (int shifted = 0; shifted <= total_cycles; shifted++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (applied[chain][shifted - length[chain]] ^ length[chain][0])) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                       shifted, applied[chain][shifted - length[chain]] ^ length[chain][0]);
            mismatches[chain]++;
          end
        end
        applied[chain].push_back(1'($urandom));
        scan_in[chain] = applied[chain][shifted];
      end
      if (shifted < total_cycles) begin
        @(posedge clk);
        @(negedge clk);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d cycles %0d compared %0d mismatches %0d",
               chain, length[chain], total_cycles, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
    end
    if (failed != 0) $display("SCAN FAIL %0d of %0d chains shift wrongly", failed, CHAINS);
    else $display("SCAN PASS");
  endtask

  initial begin
    shift_and_compare();
    $finish;
  end

endmodule
