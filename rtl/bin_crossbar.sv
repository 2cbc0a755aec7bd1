module bin_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             bin_valid,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic             bin_bank,
  input  logic [3:0][15:0] bin_i,
  input  logic [3:0][15:0] bin_q,
  input  logic [15:0]      bank_bin_map,
  input  logic [5:0]       bank_est_shift,
  output logic             estimate_valid,
  output logic             estimate_first,
  output logic             estimate_last,
  output logic [63:0]      estimate
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bin_valid || estimate_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= bin_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    estimate_first <= bin_first;
    estimate_last <= bin_last;
  end

  // settings of the beat's own branch-symbol
  logic [7:0] bin_map;
  logic [2:0] est_shift;

  assign bin_map = bin_bank ? bank_bin_map[15:8] : bank_bin_map[7:0];
  assign est_shift = bin_bank ? bank_est_shift[5:3] : bank_est_shift[2:0];

  // rnd(x, 4 + est_shift) is taken as a floor shift by 3 + est_shift, then a halving with round half-up
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [1:0]         select;
    logic signed [15:0] selected_i;
    logic signed [15:0] selected_q;

    assign select = bin_map[2*p +: 2];
    assign selected_i = bin_i[select];
    assign selected_q = bin_q[select];

    always_ff @(posedge gated_clk) begin
      estimate[16*p +: 8] <= round_saturate(selected_i, est_shift);
      estimate[16*p+8 +: 8] <= round_saturate(selected_q, est_shift);
    end
  end

  function automatic logic [7:0] round_saturate(input logic signed [15:0] value, input logic [2:0] shift);
    logic signed [12:0] truncated;
    logic signed [13:0] rounded;

    truncated = 13'(value >>> (3 + shift));
    rounded = (14'(truncated) + 14'sd1) >>> 1;
    if (rounded > 14'sd127) begin
      return 8'h7f;
    end
    if (rounded < -14'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

endmodule
