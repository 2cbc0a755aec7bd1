module lag_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               estimate_valid,
  input  logic               estimate_first,
  input  logic               estimate_last,
  input  logic signed [7:0]  estimate_i,
  input  logic signed [7:0]  estimate_q,
  output logic               lag_valid,
  output logic signed [23:0] lag_i,
  output logic signed [23:0] lag_q
);

  logic product_valid;
  logic product_first;
  logic product_last;
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (estimate_valid || product_valid || sum_valid || lag_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      lag_valid <= 1'b0;
    end else begin
      product_valid <= estimate_valid;
      sum_valid <= product_valid;
      lag_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_first <= estimate_first;
    product_last <= estimate_last;
    sum_first <= product_first;
    sum_last <= product_last;
  end

  // previous estimate of the port, with its q negated for the cross product
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;
  logic signed [8:0] previous_q_negated;

  always_ff @(posedge gated_clk) begin
    if (estimate_valid) begin
      previous_i <= estimate_i;
      previous_q <= estimate_q;
      previous_q_negated <= -9'(estimate_q);
    end
  end

  // products reduced to carry-save form
  logic [15:0][16:0] rows_i;
  logic [15:0][16:0] rows_q;
  logic [16:0]       product_sum_i;
  logic [16:0]       product_carry_i;
  logic [16:0]       product_sum_q;
  logic [16:0]       product_carry_q;

  assign rows_i = {product_rows(9'(previous_i), estimate_i), product_rows(9'(previous_q), estimate_q)};
  assign rows_q = {product_rows(9'(previous_i), estimate_q), product_rows(previous_q_negated, estimate_i)};

  always_ff @(posedge gated_clk) begin
    {product_carry_i, product_sum_i} <= compress(rows_i);
    {product_carry_q, product_sum_q} <= compress(rows_q);
  end

  // product sums
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  always_ff @(posedge gated_clk) begin
    sum_i <= product_sum_i + product_carry_i;
    sum_q <= product_sum_q + product_carry_q;
  end

  // accumulator, one-cycle loop
  logic signed [24:0] next_i;
  logic signed [24:0] next_q;

  assign next_i = 25'(lag_i) + 25'(sum_i);
  assign next_q = 25'(lag_q) + 25'(sum_q);

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        lag_i <= 24'sd0;
        lag_q <= 24'sd0;
      end else begin
        lag_i <= saturate(next_i);
        lag_q <= saturate(next_q);
      end
    end
  end

  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'sh800000 : 24'sh7fffff;
    end
    return value[23:0];
  endfunction

  // rows of a signed product modulo 2^17, the sign row is inverted and its +1 rides in row 1
  function automatic logic [7:0][16:0] product_rows(input logic signed [8:0] multiplicand, input logic [7:0] multiplier);
    logic [16:0] extended;

    extended = 17'(multiplicand);
    for (int b = 0; b < 7; b++) begin
      product_rows[b] = multiplier[b] ? extended << b : 17'd0;
    end
    product_rows[7] = multiplier[7] ? ~(extended << 7) : 17'd0;
    product_rows[1][0] = multiplier[7];
  endfunction

  function automatic logic [1:0][16:0] compress(input logic [15:0][16:0] rows);
    logic [7:0][16:0] first;
    logic [3:0][16:0] second;

    first[1:0] = compress4(rows[3:0]);
    first[3:2] = compress4(rows[7:4]);
    first[5:4] = compress4(rows[11:8]);
    first[7:6] = compress4(rows[15:12]);
    second[1:0] = compress4(first[3:0]);
    second[3:2] = compress4(first[7:4]);
    return compress4(second);
  endfunction

  function automatic logic [1:0][16:0] compress4(input logic [3:0][16:0] rows);
    logic [16:0] sum;
    logic [16:0] carry;
    logic [16:0] sum_out;
    logic [16:0] carry_out;

    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_out = sum ^ carry ^ rows[3];
    carry_out = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
    return {carry_out, sum_out};
  endfunction

endmodule
