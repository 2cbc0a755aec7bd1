module pass2_control (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             track_clear,
  input  logic             lag_valid,
  input  logic [3:0][23:0] lag_i,
  input  logic [3:0][23:0] lag_q,
  input  logic [13:0]      tag,
  input  logic [1:0]       port_count,
  input  logic [2:0]       filter_shift,
  input  logic             frame_error,
  input  logic             marked,
  output logic             slope_valid,
  output logic [23:0]      slope_x,
  output logic [23:0]      slope_y,
  output logic [18:0]      slope_info,
  input  logic             result_valid,
  input  logic [18:0]      result_info,
  input  logic [15:0]      result_angle,
  output logic             pass2_start,
  output logic             pass2_read_enable,
  input  logic             read_valid,
  input  logic             read_first,
  output logic [3:0][16:0] phase_start,
  output logic [3:0][16:0] phase_step,
  input  logic             descriptor_space,
  output logic             descriptor_load,
  output logic [13:0]      descriptor_tag,
  output logic [1:0]       descriptor_port_count,
  output logic [2:0]       descriptor_filter_shift,
  output logic             descriptor_frame_error,
  output logic             descriptor_marked,
  output logic [3:0][23:0] descriptor_lag_i,
  output logic [3:0][23:0] descriptor_lag_q
);

  localparam logic [1:0] KIND_SLOPE = 2'd0;

  logic gated_clk;
  logic active;

  // closed branch-symbols waiting for pass 2
  logic [1:0]            entry_valid;
  logic [1:0]            entry_requested;
  logic [1:0]            entry_ready;
  logic [1:0]            entry_marked;
  logic [1:0]            entry_frame_error;
  logic [1:0][13:0]      entry_tag;
  logic [1:0][1:0]       entry_port_count;
  logic [1:0][2:0]       entry_filter_shift;
  logic [1:0][3:0][23:0] entry_lag_i;
  logic [1:0][3:0][23:0] entry_lag_q;
  logic [1:0][3:0][16:0] entry_phase_start;
  logic [1:0][3:0][16:0] entry_phase_step;
  logic                  tail;
  logic                  head;
  logic                  request_pointer;
  logic [1:0]            request_port;

  logic                  slope_result;
  logic                  theta_valid;
  logic [1:0]            theta_port;
  logic                  theta_entry;
  logic [16:0]           theta;
  logic [16:0]           term_a;
  logic [16:0]           term_b;
  logic [16:0]           term_c;
  logic [16:0]           theta_step;
  logic                  start_now;
  logic                  first_word;
  logic                  walk_pending;

  assign active = lag_valid | entry_valid[0] | entry_valid[1] | slope_valid | theta_valid | walk_pending | pass2_start | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one start at a time, and only with room in the filter for its sums
  assign start_now = entry_valid[head] & entry_ready[head] & ~walk_pending & descriptor_space;
  assign first_word = read_valid & read_first;

  // queue control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= 1'b0;
        entry_requested[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end
      tail <= 1'b0;
      head <= 1'b0;
      request_pointer <= 1'b0;
      request_port <= 2'd0;
      slope_valid <= 1'b0;
      pass2_start <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      if (lag_valid) begin
        entry_valid[tail] <= 1'b1;
        entry_requested[tail] <= 1'b0;
        entry_ready[tail] <= 1'b0;
        tail <= ~tail;
      end

      slope_valid <= 1'b0;
      if (entry_valid[request_pointer] && !entry_requested[request_pointer]) begin
        slope_valid <= 1'b1;
        request_port <= request_port + 2'd1;
        if (request_port == 2'd3) begin
          entry_requested[request_pointer] <= 1'b1;
          request_pointer <= ~request_pointer;
        end
      end

      if (theta_valid && theta_port == 2'd3) begin
        entry_ready[theta_entry] <= 1'b1;
      end

      pass2_start <= start_now;
      if (start_now) begin
        entry_valid[head] <= 1'b0;
        head <= ~head;
        walk_pending <= 1'b1;
      end else if (first_word) begin
        walk_pending <= 1'b0;
      end
    end
  end

  // a clear marks every branch-symbol already queued here
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (lag_valid && tail == 1'(i)) begin
        entry_marked[i] <= marked | track_clear;
      end else begin
        entry_marked[i] <= entry_marked[i] | track_clear;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lag_valid) begin
      entry_frame_error[tail] <= frame_error;
      entry_tag[tail] <= tag;
      entry_port_count[tail] <= port_count;
      entry_filter_shift[tail] <= filter_shift;
      entry_lag_i[tail] <= lag_i;
      entry_lag_q[tail] <= lag_q;
    end
  end

  // slope requests, ports 0 to 3 of the oldest branch-symbol without slopes
  // Icarus takes one variable index at a time, so each entry is selected first.
  logic [3:0][23:0] request_lag_i;
  logic [3:0][23:0] request_lag_q;

  assign request_lag_i = entry_lag_i[request_pointer];
  assign request_lag_q = entry_lag_q[request_pointer];

  always_ff @(posedge gated_clk) begin
    slope_x <= request_lag_i[request_port];
    slope_y <= request_lag_q[request_port];
    slope_info <= {KIND_SLOPE, request_port, request_pointer, 14'd0};
  end

  // start phase 407 * theta as 2^9 - 2^7 + 2^5 - 2^3 - 1, step -2 * theta
  assign slope_result = result_valid & (result_info[18:17] == KIND_SLOPE);
  assign theta = {result_angle[15], result_angle};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= slope_result;
    end
  end

  always_ff @(posedge gated_clk) begin
    theta_port <= result_info[16:15];
    theta_entry <= result_info[14];
    term_a <= (theta << 9) - (theta << 7);
    term_b <= (theta << 5) - (theta << 3);
    term_c <= theta;
    theta_step <= -(theta << 1);
  end

  logic [3:0][16:0] theta_phase_start;
  logic [3:0][16:0] theta_phase_step;

  always_comb begin
    theta_phase_start = entry_phase_start[theta_entry];
    theta_phase_step = entry_phase_step[theta_entry];
    theta_phase_start[theta_port] = term_a + term_b - term_c;
    theta_phase_step[theta_port] = theta_step;
  end

  always_ff @(posedge gated_clk) begin
    if (theta_valid) begin
      entry_phase_start[theta_entry] <= theta_phase_start;
      entry_phase_step[theta_entry] <= theta_phase_step;
    end
  end

  // the phases wait here for the first word of the walk
  always_ff @(posedge gated_clk) begin
    if (start_now) begin
      phase_start <= entry_phase_start[head];
      phase_step <= entry_phase_step[head];
    end
  end

  // the filter takes the descriptor as the entry leaves
  assign descriptor_load = start_now;
  assign descriptor_tag = entry_tag[head];
  assign descriptor_port_count = entry_port_count[head];
  assign descriptor_filter_shift = entry_filter_shift[head];
  assign descriptor_frame_error = entry_frame_error[head];
  assign descriptor_marked = entry_marked[head] | track_clear;
  assign descriptor_lag_i = entry_lag_i[head];
  assign descriptor_lag_q = entry_lag_q[head];

  // back-pressure acts on pass2_start, so every word of a started walk is taken
  always_ff @(posedge clk) begin
    pass2_read_enable <= ~rst;
  end

endmodule
