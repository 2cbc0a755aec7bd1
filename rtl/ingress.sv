module ingress #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [95:0] s_axis_tdata,
  input  logic [13:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        ingress_enable,
  input  logic [1:0]  config_port_count,
  input  logic [7:0]  config_bin_map,
  input  logic [2:0]  config_est_shift,
  input  logic [2:0]  config_filter_shift,
  input  logic        track_clear,
  input  logic [3:0]  macro_held,
  input  logic        lag_valid,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [8:0]  beat_index,
  output logic [95:0] beat_data,
  output logic        beat_bank,
  output logic        beat_error,
  output logic        zc_read,
  output logic [8:0]  zc_beat,
  output logic [3:0]  macro_claim,
  output logic [15:0] bank_bin_map,
  output logic [5:0]  bank_est_shift,
  output logic [13:0] handoff_tag,
  output logic [1:0]  handoff_port_count,
  output logic [2:0]  handoff_filter_shift,
  output logic        handoff_frame_error,
  output logic        handoff_marked,
  output logic        ingress_idle,
  output logic        branch_open,
  output logic        frame_error_event
);

  // open branch-symbol
  logic [8:0] beat_count;
  logic       bank;
  logic       error_seen;

  // settings per bank, sampled with beat 0
  logic [1:0][13:0] tag;
  logic [1:0][1:0]  port_count;
  logic [1:0][7:0]  bin_map;
  logic [1:0][2:0]  est_shift;
  logic [1:0][2:0]  filter_shift;
  logic [1:0]       marked;
  logic [1:0]       frame_error;

  // admission
  logic claim;
  logic accept;
  logic closing;
  logic error_now;

  assign claim = beat_count[7:0] == 8'd0;

  // two lanes take a beat in two cycles, so no beat follows one in the ingress register
  if (LANES == 2) begin : g_half_rate
    assign s_axis_tready = !rst && (ingress_enable || branch_open) && !(claim && macro_held[{bank, beat_count[8]}]) && !beat_valid;
  end else begin : g_full_rate
    assign s_axis_tready = !rst && (ingress_enable || branch_open) && !(claim && macro_held[{bank, beat_count[8]}]);
  end

  assign accept = s_axis_tvalid && s_axis_tready;

  // framing
  assign closing = s_axis_tlast || beat_count == 9'd407;
  assign error_now = error_seen
                  || (branch_open && s_axis_tuser != tag[bank])
                  || (s_axis_tlast != (beat_count == 9'd407));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 9'd0;
      branch_open <= 1'b0;
      bank <= 1'b0;
      error_seen <= 1'b0;
    end else if (accept) begin
      beat_count <= closing ? 9'd0 : beat_count + 9'd1;
      branch_open <= !closing;
      bank <= bank ^ closing;
      error_seen <= error_now && !closing;
    end
  end

  // the settings of the next bank follow the inputs until its beat 0 is accepted, which keeps
  // s_axis_tvalid off their enables, and tready already says that the bank's last handoff is done
  logic sample_settings;

  assign sample_settings = s_axis_tready && !branch_open;

  always_ff @(posedge clk) begin
    if (sample_settings) begin
      tag[bank] <= s_axis_tuser;
      port_count[bank] <= config_port_count;
      bin_map[bank] <= config_bin_map;
      est_shift[bank] <= config_est_shift;
      filter_shift[bank] <= config_filter_shift;
    end

    if (beat_valid && beat_last) begin
      frame_error[beat_bank] <= beat_error;
    end
  end

  // a track clear after beat 0 is accepted and up to the handoff marks the branch-symbol
  for (genvar b = 0; b < 2; b++) begin : g_mark
    always_ff @(posedge clk) begin
      if (sample_settings && bank == 1'(b)) begin
        marked[b] <= 1'b0;
      end else begin
        marked[b] <= marked[b] || track_clear;
      end
    end
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      macro_claim <= 4'b0000;
      frame_error_event <= 1'b0;
    end else begin
      beat_valid <= accept;
      macro_claim <= 4'b0000;
      macro_claim[{bank, beat_count[8]}] <= accept && claim;
      frame_error_event <= accept && closing && error_now;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= !branch_open;
    beat_last <= closing;
    beat_index <= beat_count;
    beat_data <= s_axis_tdata;
    beat_bank <= bank;
    beat_error <= closing && error_now;
  end

  // the zc address register sits in zc_store
  assign zc_read = accept;
  assign zc_beat = beat_count;

  // idle once disabled and the last zc read is captured
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_idle <= 1'b1;
    end else begin
      ingress_idle <= !ingress_enable && !branch_open && !beat_valid;
    end
  end

  // descriptor handoff, closes alternate between the banks
  logic handoff_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_bank <= 1'b0;
    end else if (lag_valid) begin
      handoff_bank <= !handoff_bank;
    end
  end

  assign bank_bin_map = {bin_map[1], bin_map[0]};
  assign bank_est_shift = {est_shift[1], est_shift[0]};
  assign handoff_tag = tag[handoff_bank];
  assign handoff_port_count = port_count[handoff_bank];
  assign handoff_filter_shift = filter_shift[handoff_bank];
  assign handoff_frame_error = frame_error[handoff_bank];
  assign handoff_marked = marked[handoff_bank] || track_clear;

endmodule
