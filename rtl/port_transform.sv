module port_transform #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic             beat_bank,
  input  logic [8:0]       beat_index,
  input  logic [LANES-1:0][13:0] despread_i,
  input  logic [LANES-1:0][13:0] despread_q,
  output logic             bin_valid,
  output logic             bin_first,
  output logic             bin_last,
  output logic             bin_bank,
  output logic [8:0]       bin_index,
  output logic [3:0][15:0] bin_i,
  output logic [3:0][15:0] bin_q
);

  // beat control, delayed to meet the lanes' output in cycle 4, or the second half's in cycle 5 at two lanes
  localparam int DELAY = LANES == 2 ? 5 : 4;

  logic [DELAY-1:0] valid_delay;
  logic [11:0]      control_delay [DELAY];
  logic             gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid || (|valid_delay) || bin_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_delay <= '0;
      bin_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], beat_valid};
      bin_valid <= valid_delay[DELAY-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    control_delay[0] <= {beat_first, beat_last, beat_bank, beat_index};
    for (int s = 1; s < DELAY; s++) begin
      control_delay[s] <= control_delay[s-1];
    end
    {bin_first, bin_last, bin_bank, bin_index} <= control_delay[DELAY-1];
  end

  // 4-point dft
  logic signed [13:0] u0_i;
  logic signed [13:0] u0_q;
  logic signed [13:0] u1_i;
  logic signed [13:0] u1_q;
  logic signed [13:0] u2_i;
  logic signed [13:0] u2_q;
  logic signed [13:0] u3_i;
  logic signed [13:0] u3_q;

  if (LANES == 2) begin : g_gather
    logic [1:0][13:0] first_i;
    logic [1:0][13:0] first_q;

    // subcarriers 0 and 1 leave the lanes a cycle ahead of 2 and 3
    always_ff @(posedge gated_clk) begin
      first_i <= despread_i;
      first_q <= despread_q;
    end

    assign u0_i = first_i[0];
    assign u0_q = first_q[0];
    assign u1_i = first_i[1];
    assign u1_q = first_q[1];
    assign u2_i = despread_i[0];
    assign u2_q = despread_q[0];
    assign u3_i = despread_i[1];
    assign u3_q = despread_q[1];
  end else begin : g_direct
    assign u0_i = despread_i[0];
    assign u0_q = despread_q[0];
    assign u1_i = despread_i[1];
    assign u1_q = despread_q[1];
    assign u2_i = despread_i[2];
    assign u2_q = despread_q[2];
    assign u3_i = despread_i[3];
    assign u3_q = despread_q[3];
  end

  always_ff @(posedge gated_clk) begin
    bin_i[0] <= 16'(u0_i) + 16'(u1_i) + 16'(u2_i) + 16'(u3_i);
    bin_q[0] <= 16'(u0_q) + 16'(u1_q) + 16'(u2_q) + 16'(u3_q);
    bin_i[1] <= 16'(u0_i) + 16'(u1_q) - 16'(u2_i) - 16'(u3_q);
    bin_q[1] <= 16'(u0_q) - 16'(u1_i) - 16'(u2_q) + 16'(u3_i);
    bin_i[2] <= 16'(u0_i) - 16'(u1_i) + 16'(u2_i) - 16'(u3_i);
    bin_q[2] <= 16'(u0_q) - 16'(u1_q) + 16'(u2_q) - 16'(u3_q);
    bin_i[3] <= 16'(u0_i) - 16'(u1_q) - 16'(u2_i) + 16'(u3_q);
    bin_q[3] <= 16'(u0_q) + 16'(u1_i) - 16'(u2_q) - 16'(u3_i);
  end

endmodule
