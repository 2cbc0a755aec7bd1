module tracking_filter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             track_clear,
  input  logic             descriptor_load,
  input  logic [13:0]      descriptor_tag,
  input  logic [1:0]       descriptor_port_count,
  input  logic [2:0]       descriptor_filter_shift,
  input  logic             descriptor_frame_error,
  input  logic             descriptor_marked,
  input  logic [3:0][23:0] descriptor_lag_i,
  input  logic [3:0][23:0] descriptor_lag_q,
  output logic             descriptor_space,
  input  logic             sum_valid,
  input  logic [3:0][15:0] sum_i,
  input  logic [3:0][15:0] sum_q,
  input  logic             result_space,
  output logic             result_reserve,
  output logic             request_valid,
  output logic [23:0]      request_x,
  output logic [23:0]      request_y,
  output logic [18:0]      request_info,
  input  logic             request_ready
);

  localparam logic [1:0] KIND_DELAY = 2'd1;
  localparam logic [1:0] KIND_INTERCEPT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    DIFFERENCE,
    SHIFT,
    UPDATE,
    DELAY,
    INTERCEPT
  } state_t;

  logic gated_clk;
  logic active;

  state_t state;

  // branch-symbol queue, one entry filling while the other is filtered
  logic [1:0]            entry_valid;
  logic [1:0]            entry_has_sums;
  logic [1:0][13:0]      entry_tag;
  logic [1:0][1:0]       entry_port_count;
  logic [1:0][2:0]       entry_filter_shift;
  logic [1:0]            entry_frame_error;
  logic [1:0]            entry_marked;
  logic [1:0][3:0][23:0] entry_lag_i;
  logic [1:0][3:0][23:0] entry_lag_q;
  logic [1:0][3:0][15:0] entry_sum_i;
  logic [1:0][3:0][15:0] entry_sum_q;
  logic                  load_pointer;
  logic                  sums_pointer;
  logic                  head;

  logic [255:0]          seeded;
  logic [1:0]            port;
  logic                  last_port;
  logic                  head_ready;
  logic                  mark_now;

  logic                  ram_chip_enable;
  logic                  ram_write_enable;
  logic [7:0]            ram_address;
  logic [127:0]          ram_write_data;
  logic [127:0]          ram_read_data;

  logic [23:0]           head_lag_i;
  logic [23:0]           head_lag_q;
  logic [15:0]           head_sum_i;
  logic [15:0]           head_sum_q;
  logic [3:0][31:0]      target;
  logic [3:0][31:0]      average;
  logic [3:0][32:0]      difference;
  logic [3:0][32:0]      shifted;
  logic [3:0][31:0]      updated;
  logic [6:0]            round_bit;
  logic                  use_average;
  logic                  write_allowed;

  assign descriptor_space = ~(entry_valid[0] & entry_valid[1]);
  assign head_ready = entry_valid[head] & entry_has_sums[head];
  assign last_port = (port == entry_port_count[head]);
  assign mark_now = entry_marked[head] | track_clear;

  assign active = entry_valid[0] | entry_valid[1] | descriptor_load | sum_valid | track_clear
                | (state != IDLE) | request_valid | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  sram_256x128 u_tracking_ram (
    .clk          (gated_clk),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // queue control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      entry_has_sums[0] <= 1'b0;
      entry_has_sums[1] <= 1'b0;
      load_pointer <= 1'b0;
      sums_pointer <= 1'b0;
    end else begin
      if (descriptor_load) begin
        entry_valid[load_pointer] <= 1'b1;
        entry_has_sums[load_pointer] <= 1'b0;
        load_pointer <= ~load_pointer;
      end
      if (sum_valid) begin
        entry_has_sums[sums_pointer] <= 1'b1;
        sums_pointer <= ~sums_pointer;
      end
      if (state == IDLE && head_ready && entry_frame_error[head]) begin
        entry_valid[head] <= 1'b0;
      end
      if (state == INTERCEPT && request_ready && last_port) begin
        entry_valid[head] <= 1'b0;
      end
    end
  end

  // a clear marks every branch-symbol already queued here
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (descriptor_load && load_pointer == 1'(i)) begin
        entry_marked[i] <= descriptor_marked | track_clear;
      end else begin
        entry_marked[i] <= entry_marked[i] | track_clear;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (descriptor_load) begin
      entry_tag[load_pointer] <= descriptor_tag;
      entry_port_count[load_pointer] <= descriptor_port_count;
      entry_filter_shift[load_pointer] <= descriptor_filter_shift;
      entry_frame_error[load_pointer] <= descriptor_frame_error;
      entry_lag_i[load_pointer] <= descriptor_lag_i;
      entry_lag_q[load_pointer] <= descriptor_lag_q;
    end
    if (sum_valid) begin
      entry_sum_i[sums_pointer] <= sum_i;
      entry_sum_q[sums_pointer] <= sum_q;
    end
  end

  // update sequence, one entry at a time
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      head <= 1'b0;
      port <= 2'd0;
      seeded <= '0;
      ram_chip_enable <= 1'b0;
      ram_write_enable <= 1'b0;
      request_valid <= 1'b0;
      result_reserve <= 1'b0;
    end else begin
      result_reserve <= 1'b0;
      if (track_clear) begin
        seeded <= '0;
      end
      case (state)
        IDLE: begin
          if (head_ready && entry_frame_error[head]) begin
            head <= ~head;
          end else if (head_ready && result_space) begin
            result_reserve <= 1'b1;
            ram_chip_enable <= 1'b1;
            ram_write_enable <= 1'b0;
            state <= READ;
          end
        end
        READ: begin
          ram_chip_enable <= 1'b0;
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (!mark_now) begin
            seeded[ram_address] <= 1'b1;
          end
          state <= DIFFERENCE;
        end
        DIFFERENCE: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= UPDATE;
        end
        UPDATE: begin
          ram_chip_enable <= write_allowed;
          ram_write_enable <= write_allowed;
          request_valid <= 1'b1;
          state <= DELAY;
        end
        DELAY: begin
          ram_chip_enable <= 1'b0;
          ram_write_enable <= 1'b0;
          if (request_ready) begin
            state <= INTERCEPT;
          end
        end
        INTERCEPT: begin
          if (request_ready) begin
            request_valid <= 1'b0;
            state <= IDLE;
            if (last_port) begin
              port <= 2'd0;
              head <= ~head;
            end else begin
              port <= port + 2'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // filter datapath
  always_comb begin
    if (entry_filter_shift[head] == 3'd0) begin
      round_bit = 7'd0;
    end else begin
      round_bit = 7'd1 << (entry_filter_shift[head] - 3'd1);
    end
  end

  // Icarus takes one variable index at a time, so the entry is selected first.
  logic [3:0][23:0] head_entry_lag_i;
  logic [3:0][23:0] head_entry_lag_q;
  logic [3:0][15:0] head_entry_sum_i;
  logic [3:0][15:0] head_entry_sum_q;
  logic [13:0]      head_tag;

  assign head_entry_lag_i = entry_lag_i[head];
  assign head_entry_lag_q = entry_lag_q[head];
  assign head_entry_sum_i = entry_sum_i[head];
  assign head_entry_sum_q = entry_sum_q[head];
  assign head_tag = entry_tag[head];

  assign head_lag_i = head_entry_lag_i[port];
  assign head_lag_q = head_entry_lag_q[port];
  assign head_sum_i = head_entry_sum_i[port];
  assign head_sum_q = head_entry_sum_q[port];

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      ram_address <= {head_tag[5:0], port};
      target[0] <= {head_lag_i, 8'd0};
      target[1] <= {head_lag_q, 8'd0};
      target[2] <= {{8{head_sum_i[15]}}, head_sum_i, 8'd0};
      target[3] <= {{8{head_sum_q[15]}}, head_sum_q, 8'd0};
    end
    if (state == CAPTURE) begin
      use_average <= seeded[ram_address] & ~mark_now;
      write_allowed <= ~mark_now;
    end
    for (int f = 0; f < 4; f++) begin
      if (state == CAPTURE) begin
        average[f] <= ram_read_data[32*f +: 32];
      end
      difference[f] <= 33'($signed(target[f] | {25'd0, round_bit})) - 33'($signed(average[f]));
      shifted[f] <= $signed(difference[f]) >>> entry_filter_shift[head];
    end
    if (state == UPDATE) begin
      ram_write_data <= {updated[3], updated[2], updated[1], updated[0]};
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (use_average) begin
        updated[f] = average[f] + 32'(shifted[f]);
      end else begin
        updated[f] = target[f];
      end
    end
  end

  // conversion requests, delay then intercept
  always_ff @(posedge gated_clk) begin
    if (state == UPDATE) begin
      request_x <= updated[0][31:8];
      request_y <= updated[1][31:8];
      request_info <= {KIND_DELAY, port, last_port, entry_tag[head]};
    end else if (state == DELAY && request_ready) begin
      request_x <= ram_write_data[87:64];
      request_y <= ram_write_data[119:96];
      request_info <= {KIND_INTERCEPT, port, last_port, entry_tag[head]};
    end
  end

endmodule
