module result_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        result_reserve,
  output logic        result_space,
  input  logic        result_valid,
  input  logic [18:0] result_info,
  input  logic [15:0] result_angle,
  input  logic [15:0] result_magnitude,
  output logic        branch_done_event,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  localparam logic [1:0] KIND_DELAY = 2'd1;
  localparam logic [1:0] KIND_INTERCEPT = 2'd2;

  // four FIFO entries and the output register
  localparam logic [2:0] CAPACITY = 3'd5;

  logic gated_clk;
  logic active;

  logic [2:0]  reserved;
  logic [15:0] delay_angle;
  logic        push;
  logic        push_last;
  logic [63:0] push_data;
  logic        load_output;
  logic        output_valid;
  logic        handshake;

  logic [63:0] fifo_data [4];
  logic        fifo_last [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  assign push = result_valid & (result_info[18:17] == KIND_INTERCEPT);
  assign push_last = result_info[14];
  assign push_data = {result_info[13:0], result_info[16:15], result_magnitude, result_angle, delay_angle};

  assign m_axis_tvalid = output_valid & ~rst;
  assign handshake = m_axis_tvalid & m_axis_tready;
  assign load_output = (~output_valid | m_axis_tready) & (count != 3'd0);
  assign result_space = (reserved != CAPACITY);

  assign active = result_valid | result_reserve | (count != 3'd0) | output_valid | branch_done_event | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // credits for results requested but not yet sent
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(result_reserve) - 3'(handshake);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid && result_info[18:17] == KIND_DELAY) begin
      delay_angle <= result_angle;
    end
  end

  // result FIFO
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      branch_done_event <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(load_output);
      branch_done_event <= push & push_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_data[write_pointer] <= push_data;
      fifo_last[write_pointer] <= push_last;
    end
  end

  // stream output register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (load_output) begin
      output_valid <= 1'b1;
    end else if (m_axis_tready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_output) begin
      m_axis_tdata <= fifo_data[read_pointer];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      m_axis_tlast <= fifo_last[read_pointer];
    end
  end

endmodule
