module pca_top #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [95:0] s_axis_tdata,
  input  logic [13:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  // the chains are stitched after placement, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // resets
  logic rst_n_synced;
  logic rst;
  logic hresetn_synced;
  logic hrst;

  sync_2ff u_rst_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  sync_2ff u_hrst_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (hresetn_synced)
  );

  assign rst = ~rst_n_synced;
  assign hrst = ~hresetn_synced;

  assign scan_out = 9'd0;

  // host side
  logic         req_valid;
  logic         req_write;
  logic [15:0]  req_address;
  logic [31:0]  req_write_data;
  logic         resp_valid;
  logic         resp_error;
  logic [31:0]  resp_read_data;
  logic         irq_level;

  logic         ingress_enable;
  logic [1:0]   port_count;
  logic [7:0]   bin_map;
  logic [2:0]   est_shift;
  logic [2:0]   filter_shift;
  logic         track_clear;
  logic         ingress_idle;
  logic         branch_open;
  logic         frame_error_event;
  logic         branch_done_event;

  logic         host_valid;
  logic         host_write;
  logic [7:0]   host_address;
  logic [127:0] host_write_data;
  logic [127:0] host_read_data;
  logic         host_read_valid;

  ahb_bridge u_ahb_bridge (
    .hclk           (hclk),
    .hrst           (hrst),
    .hresetn_synced (hresetn_synced),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_write_data (req_write_data),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_read_data (resp_read_data),
    .irq_level      (irq_level)
  );

  core_regs u_core_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_write_data    (req_write_data),
    .resp_valid        (resp_valid),
    .resp_error        (resp_error),
    .resp_read_data    (resp_read_data),
    .ingress_enable    (ingress_enable),
    .port_count        (port_count),
    .bin_map           (bin_map),
    .est_shift         (est_shift),
    .filter_shift      (filter_shift),
    .track_clear       (track_clear),
    .irq_level         (irq_level),
    .ingress_idle      (ingress_idle),
    .branch_open       (branch_open),
    .frame_error_event (frame_error_event),
    .branch_done_event (branch_done_event),
    .host_valid        (host_valid),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_read_data    (host_read_data),
    .host_read_valid   (host_read_valid)
  );

  // ingress and sequence store
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic [8:0]       beat_index;
  logic [95:0]      beat_data;
  logic             beat_bank;
  logic             beat_error;
  logic             zc_read;
  logic [8:0]       zc_beat;
  logic [63:0]      sequence_data;
  logic [3:0]       macro_claim;
  logic [3:0]       macro_held;
  logic [15:0]      bank_bin_map;
  logic [5:0]       bank_est_shift;
  logic [13:0]      handoff_tag;
  logic [1:0]       handoff_port_count;
  logic [2:0]       handoff_filter_shift;
  logic             handoff_frame_error;
  logic             handoff_marked;
  // the port lanes and the de-rotators share their control, so lane 0 closes for all four
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lag_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][23:0] lag_i;
  logic [3:0][23:0] lag_q;

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .ingress_enable       (ingress_enable),
    .config_port_count    (port_count),
    .config_bin_map       (bin_map),
    .config_est_shift     (est_shift),
    .config_filter_shift  (filter_shift),
    .track_clear          (track_clear),
    .macro_held           (macro_held),
    .lag_valid            (lag_valid[0]),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .beat_bank            (beat_bank),
    .beat_error           (beat_error),
    .zc_read              (zc_read),
    .zc_beat              (zc_beat),
    .macro_claim          (macro_claim),
    .bank_bin_map         (bank_bin_map),
    .bank_est_shift       (bank_est_shift),
    .handoff_tag          (handoff_tag),
    .handoff_port_count   (handoff_port_count),
    .handoff_filter_shift (handoff_filter_shift),
    .handoff_frame_error  (handoff_frame_error),
    .handoff_marked       (handoff_marked),
    .ingress_idle         (ingress_idle),
    .branch_open          (branch_open),
    .frame_error_event    (frame_error_event)
  );

  zc_store u_zc_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .zc_read         (zc_read),
    .zc_beat         (zc_beat),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data),
    .host_read_valid (host_read_valid),
    .sequence_data   (sequence_data)
  );

  // pass 1
  logic [LANES-1:0][13:0] despread_i;
  logic [LANES-1:0][13:0] despread_q;

  // Two lanes take a beat in halves, subcarriers 0 and 1 and a cycle later 2 and 3. The upper
  // sequence half is held, because the zc store moves on after cycle 2.
  if (LANES == 2) begin : g_halves
    logic                   sample_second;
    logic                   sequence_first;
    logic                   sequence_second;
    logic [47:0]            sample_upper;
    logic [31:0]            sequence_upper;
    logic                   lane_valid;
    logic [1:0][23:0]       lane_sample;
    logic [1:0][15:0]       lane_sequence;

    always_ff @(posedge clk) begin
      if (rst) begin
        sample_second <= 1'b0;
        sequence_first <= 1'b0;
        sequence_second <= 1'b0;
      end else begin
        sample_second <= beat_valid;
        sequence_first <= sample_second;
        sequence_second <= sequence_first;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        sample_upper <= beat_data[95:48];
      end
      if (sequence_first) begin
        sequence_upper <= sequence_data[63:32];
      end
    end

    assign lane_valid = beat_valid || sample_second;
    assign lane_sample = sample_second ? sample_upper : beat_data[47:0];
    assign lane_sequence = sequence_second ? sequence_upper : sequence_data[31:0];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      despread_lane u_despread_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .beat_valid     (lane_valid),
        .sample         (lane_sample[lane]),
        .sequence_value (lane_sequence[lane]),
        .despread_i     (despread_i[lane]),
        .despread_q     (despread_q[lane])
      );
    end
  end

  // four lanes take the beat whole
  for (genvar lane = 0; lane < (LANES == 4 ? 4 : 0); lane++) begin : g_lane
    despread_lane u_despread_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .beat_valid     (beat_valid),
      .sample         (beat_data[24*lane +: 24]),
      .sequence_value (sequence_data[16*lane +: 16]),
      .despread_i     (despread_i[lane]),
      .despread_q     (despread_q[lane])
    );
  end

  logic             bin_valid;
  logic             bin_first;
  logic             bin_last;
  logic             bin_bank;
  logic [8:0]       bin_index;
  logic [3:0][15:0] bin_i;
  logic [3:0][15:0] bin_q;

  port_transform #(
    .LANES (LANES)
  ) u_port_transform (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_bank  (beat_bank),
    .beat_index (beat_index),
    .despread_i (despread_i),
    .despread_q (despread_q),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .bin_bank   (bin_bank),
    .bin_index  (bin_index),
    .bin_i      (bin_i),
    .bin_q      (bin_q)
  );

  logic             estimate_valid;
  logic             estimate_first;
  logic             estimate_last;
  logic [63:0]      estimate;

  bin_crossbar u_bin_crossbar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_last       (bin_last),
    .bin_bank       (bin_bank),
    .bin_i          (bin_i),
    .bin_q          (bin_q),
    .bank_bin_map   (bank_bin_map),
    .bank_est_shift (bank_est_shift),
    .estimate_valid (estimate_valid),
    .estimate_first (estimate_first),
    .estimate_last  (estimate_last),
    .estimate       (estimate)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_lane
    lag_correlator u_lag_correlator (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .estimate_valid (estimate_valid),
      .estimate_first (estimate_first),
      .estimate_last  (estimate_last),
      .estimate_i     (estimate[16*port +: 8]),
      .estimate_q     (estimate[16*port+8 +: 8]),
      .lag_valid      (lag_valid[port]),
      .lag_i          (lag_i[port]),
      .lag_q          (lag_q[port])
    );
  end

  // estimate buffer
  logic             pass2_start;
  logic             pass2_read_enable;
  logic             read_valid;
  logic             read_first;
  logic             read_last;
  logic [63:0]      read_data;

  estimate_buffer u_estimate_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .macro_claim       (macro_claim),
    .write_valid       (bin_valid),
    .write_last        (bin_last),
    .write_bank        (bin_bank),
    .write_index       (bin_index),
    .write_data        (estimate),
    .pass2_start       (pass2_start),
    .pass2_read_enable (pass2_read_enable),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_data         (read_data),
    .macro_held        (macro_held)
  );

  // pass 2
  logic             slope_valid;
  logic [23:0]      slope_x;
  logic [23:0]      slope_y;
  logic [18:0]      slope_info;
  logic             cordic_request_valid;
  logic [23:0]      cordic_request_x;
  logic [23:0]      cordic_request_y;
  logic [18:0]      cordic_request_info;
  logic             cordic_request_ready;
  logic             cordic_result_valid;
  logic [18:0]      cordic_result_info;
  logic [15:0]      cordic_result_angle;
  logic [15:0]      cordic_result_magnitude;

  logic [3:0][16:0] phase_start;
  logic [3:0][16:0] phase_step;
  logic             descriptor_space;
  logic             descriptor_load;
  logic [13:0]      descriptor_tag;
  logic [1:0]       descriptor_port_count;
  logic [2:0]       descriptor_filter_shift;
  logic             descriptor_frame_error;
  logic             descriptor_marked;
  logic [3:0][23:0] descriptor_lag_i;
  logic [3:0][23:0] descriptor_lag_q;

  pass2_control u_pass2_control (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .track_clear             (track_clear),
    .lag_valid               (lag_valid[0]),
    .lag_i                   (lag_i),
    .lag_q                   (lag_q),
    .tag                     (handoff_tag),
    .port_count              (handoff_port_count),
    .filter_shift            (handoff_filter_shift),
    .frame_error             (handoff_frame_error),
    .marked                  (handoff_marked),
    .slope_valid             (slope_valid),
    .slope_x                 (slope_x),
    .slope_y                 (slope_y),
    .slope_info              (slope_info),
    .result_valid            (cordic_result_valid),
    .result_info             (cordic_result_info),
    .result_angle            (cordic_result_angle),
    .pass2_start             (pass2_start),
    .pass2_read_enable       (pass2_read_enable),
    .read_valid              (read_valid),
    .read_first              (read_first),
    .phase_start             (phase_start),
    .phase_step              (phase_step),
    .descriptor_space        (descriptor_space),
    .descriptor_load         (descriptor_load),
    .descriptor_tag          (descriptor_tag),
    .descriptor_port_count   (descriptor_port_count),
    .descriptor_filter_shift (descriptor_filter_shift),
    .descriptor_frame_error  (descriptor_frame_error),
    .descriptor_marked       (descriptor_marked),
    .descriptor_lag_i        (descriptor_lag_i),
    .descriptor_lag_q        (descriptor_lag_q)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] sum_i;
  logic [3:0][15:0] sum_q;

  for (genvar port = 0; port < 4; port++) begin : g_derotator
    derotator u_derotator (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .word_valid  (read_valid),
      .word_first  (read_first),
      .word_last   (read_last),
      .estimate    (read_data[16*port +: 16]),
      .phase_start (phase_start[port]),
      .phase_step  (phase_step[port]),
      .sum_valid   (sum_valid[port]),
      .sum_i       (sum_i[port]),
      .sum_q       (sum_q[port])
    );
  end

  logic             result_space;
  logic             result_reserve;

  tracking_filter u_tracking_filter (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .track_clear             (track_clear),
    .descriptor_load         (descriptor_load),
    .descriptor_tag          (descriptor_tag),
    .descriptor_port_count   (descriptor_port_count),
    .descriptor_filter_shift (descriptor_filter_shift),
    .descriptor_frame_error  (descriptor_frame_error),
    .descriptor_marked       (descriptor_marked),
    .descriptor_lag_i        (descriptor_lag_i),
    .descriptor_lag_q        (descriptor_lag_q),
    .descriptor_space        (descriptor_space),
    .sum_valid               (sum_valid[0]),
    .sum_i                   (sum_i),
    .sum_q                   (sum_q),
    .result_space            (result_space),
    .result_reserve          (result_reserve),
    .request_valid           (cordic_request_valid),
    .request_x               (cordic_request_x),
    .request_y               (cordic_request_y),
    .request_info            (cordic_request_info),
    .request_ready           (cordic_request_ready)
  );

  cordic u_cordic (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .priority_valid   (slope_valid),
    .priority_x       (slope_x),
    .priority_y       (slope_y),
    .priority_info    (slope_info),
    .request_valid    (cordic_request_valid),
    .request_x        (cordic_request_x),
    .request_y        (cordic_request_y),
    .request_info     (cordic_request_info),
    .request_ready    (cordic_request_ready),
    .result_valid     (cordic_result_valid),
    .result_info      (cordic_result_info),
    .result_angle     (cordic_result_angle),
    .result_magnitude (cordic_result_magnitude)
  );

  result_egress u_result_egress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .result_reserve    (result_reserve),
    .result_space      (result_space),
    .result_valid      (cordic_result_valid),
    .result_info       (cordic_result_info),
    .result_angle      (cordic_result_angle),
    .result_magnitude  (cordic_result_magnitude),
    .branch_done_event (branch_done_event),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast)
  );

endmodule
