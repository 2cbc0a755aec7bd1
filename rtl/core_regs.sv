module core_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_address,
  input  logic [31:0]  req_write_data,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_read_data,
  output logic         ingress_enable,
  output logic [1:0]   port_count,
  output logic [7:0]   bin_map,
  output logic [2:0]   est_shift,
  output logic [2:0]   filter_shift,
  output logic         track_clear,
  output logic         irq_level,
  input  logic         ingress_idle,
  input  logic         branch_open,
  input  logic         frame_error_event,
  input  logic         branch_done_event,
  output logic         host_valid,
  output logic         host_write,
  output logic [7:0]   host_address,
  output logic [127:0] host_write_data,
  input  logic [127:0] host_read_data,
  input  logic         host_read_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h50434102;
  localparam logic [15:0] CONFIG_RESET = 16'h9393;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] CONFIG = 3'd2;
  localparam logic [2:0] STATUS = 3'd3;
  localparam logic [2:0] IRQ_STATUS = 3'd4;
  localparam logic [2:0] IRQ_ENABLE = 3'd5;
  localparam logic [2:0] TRACK_CLEAR = 3'd6;
  localparam logic [2:0] FRAME_ERRORS = 3'd7;

  logic        gated_clk;
  logic        gate_enable;

  logic        register_hit;
  logic        zc_hit;
  logic        zc_allowed;
  logic        zc_read;
  logic [2:0]  register_index;
  logic [1:0]  zc_part;
  logic        register_write;
  logic [31:0] register_read_data;
  logic [31:0] zc_read_part;

  logic        zc_read_waiting;
  logic [15:0] configuration;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [15:0] frame_errors;
  logic        frame_errors_clear;
  logic        frame_errors_saturated;
  logic [31:0] zc_held [3];

  assign gate_enable = rst | req_valid | resp_valid | host_valid | zc_read_waiting | track_clear
                     | frame_error_event | branch_done_event;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // decode
  assign register_hit = (req_address[15:5] == 11'd0) & (req_address[1:0] == 2'd0);
  assign zc_hit = (req_address[15:12] == 4'h1) & (req_address[1:0] == 2'd0);
  assign zc_allowed = zc_hit & ingress_idle;
  assign zc_read = zc_allowed & ~req_write;
  assign register_index = req_address[4:2];
  assign zc_part = req_address[3:2];
  assign register_write = req_valid & req_write & register_hit;
  assign frame_errors_clear = register_write & (register_index == FRAME_ERRORS);

  always_comb begin
    case (register_index)
      ID: register_read_data = BLOCK_ID;
      CTRL: register_read_data = {31'd0, ingress_enable};
      CONFIG: register_read_data = {16'd0, configuration};
      STATUS: register_read_data = {30'd0, branch_open, ingress_idle};
      IRQ_STATUS: register_read_data = {30'd0, irq_status};
      IRQ_ENABLE: register_read_data = {30'd0, irq_enable};
      FRAME_ERRORS: register_read_data = {15'd0, frame_errors_saturated, frame_errors};
      default: register_read_data = 32'd0;
    endcase
  end

  // interrupt sources
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (register_write && register_index == IRQ_STATUS)
      irq_status_next = irq_status & ~req_write_data[1:0];
    if (register_write && register_index == IRQ_ENABLE)
      irq_enable_next = req_write_data[1:0];
    irq_status_next = irq_status_next | {branch_done_event, frame_error_event};
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ingress_enable <= 1'b0;
      configuration <= CONFIG_RESET;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq_level <= 1'b0;
      track_clear <= 1'b0;
      frame_errors <= 16'd0;
    end else begin
      if (register_write && register_index == CTRL)
        ingress_enable <= req_write_data[0];
      if (register_write && register_index == CONFIG)
        configuration <= req_write_data[15:0];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
      track_clear <= register_write & (register_index == TRACK_CLEAR) & req_write_data[0];
      if (frame_errors_clear)
        frame_errors <= {15'd0, frame_error_event};
      else if (frame_error_event && frame_errors != 16'hffff)
        frame_errors <= frame_errors + 16'd1;
    end
  end

  // on the free clock, since release 1.4 carries this bit in a spare flop
  // that has no reset pin and sits on a clk leaf
  always_ff @(posedge clk) begin
    if (rst || frame_errors_clear)
      frame_errors_saturated <= 1'b0;
    else if (frame_error_event && frame_errors == 16'hffff)
      frame_errors_saturated <= 1'b1;
  end

  assign port_count = configuration[1:0];
  assign bin_map = configuration[9:2];
  assign est_shift = configuration[12:10];
  assign filter_shift = configuration[15:13];

  // ZC window
  // Parts 0 to 2 wait here and the write to part 3 commits all four. The
  // request registers of the bridge hold part 3 and the word address until the
  // next request, so they drive the host port directly.
  always_ff @(posedge gated_clk) begin
    if (req_valid && req_write && zc_allowed && zc_part != 2'd3)
      zc_held[zc_part] <= req_write_data;
  end

  assign host_write = req_write;
  assign host_address = req_address[11:4];
  assign host_write_data = {req_write_data, zc_held[2], zc_held[1], zc_held[0]};

  always_comb begin
    case (zc_part)
      2'd0: zc_read_part = host_read_data[31:0];
      2'd1: zc_read_part = host_read_data[63:32];
      2'd2: zc_read_part = host_read_data[95:64];
      default: zc_read_part = host_read_data[127:96];
    endcase
  end

  // response
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      host_valid <= 1'b0;
      zc_read_waiting <= 1'b0;
    end else begin
      resp_valid <= (req_valid & ~zc_read) | (zc_read_waiting & host_read_valid);
      host_valid <= req_valid & zc_allowed & (~req_write | (zc_part == 2'd3));
      if (req_valid && zc_read)
        zc_read_waiting <= 1'b1;
      else if (host_read_valid)
        zc_read_waiting <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req_valid) begin
      resp_error <= ~register_hit & ~zc_allowed;
      resp_read_data <= register_read_data;
    end else if (zc_read_waiting && host_read_valid) begin
      resp_error <= 1'b0;
      resp_read_data <= zc_read_part;
    end
  end

endmodule
