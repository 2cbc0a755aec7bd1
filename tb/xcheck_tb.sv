`timescale 1ns / 1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [8:0]  scan_out;

  // clocks
  // hclk is offset by a quarter of a clk period so that no edges of the two coincide
  always #0.5 clk = ~clk;

  initial begin
    #1.25;
    forever #2.0 hclk = ~hclk;
  end

  // inputs held idle
  pca_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (14'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // reset and run length
  int reset_cycles;
  int run_cycles;
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  logic [14:0] flagged = '0;
  string names;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 500;

    rst_n = (reset_cycles == 0);
    hresetn = (reset_cycles == 0);
    #(4.0 * reset_cycles);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("resets released at %0.3f ns after %0d hclk cycles", $realtime, reset_cycles);
    checking = 1'b1;

    #(4.0 * run_cycles);
    if (unknown == 0) begin
      $display("XCHECK PASS control outputs known at all %0d clk and hclk edges over %0d hclk cycles after reset", samples, run_cycles);
    end else begin
      names = "";
      if (flagged[14]) names = {names, " s_axis_tready"};
      if (flagged[13]) names = {names, " m_axis_tvalid"};
      if (flagged[12]) names = {names, " m_axis_tlast"};
      if (flagged[11]) names = {names, " ahb_hreadyout"};
      if (flagged[10]) names = {names, " ahb_hresp"};
      if (flagged[9]) names = {names, " irq"};
      if (|flagged[8:0]) names = {names, " scan_out"};
      $display("XCHECK FAIL%s unknown at %0d of %0d clk and hclk edges after reset", names, unknown, samples);
    end
    $finish;
  end

  // every edge of either clock, sampled once the edge has settled
  // Icarus misreads $isunknown of a concatenation, so the outputs are gathered in a vector first.
  logic [14:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, scan_out};

  always @(clk or hclk) begin
    if (checking) begin
      #0.01;
      samples++;
      if ($isunknown(control)) begin
        if (unknown < 10)
          $display("unknown at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b ahb_hreadyout=%b ahb_hresp=%b irq=%b scan_out=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq, scan_out);
        unknown++;
        for (int b = 0; b < 15; b++)
          if ($isunknown(control[b])) flagged[b] = 1'b1;
      end
    end
  end

endmodule
