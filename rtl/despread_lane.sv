module despread_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic [23:0]        sample,
  input  logic [15:0]        sequence_value,
  output logic signed [13:0] despread_i,
  output logic signed [13:0] despread_q
);

  logic valid_read;
  logic valid_multiply;
  logic valid_sum;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid || valid_read || valid_multiply || valid_sum || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      valid_multiply <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_read <= beat_valid;
      valid_multiply <= valid_read;
      valid_sum <= valid_multiply;
    end
  end

  // sample waits for the zc read, and the negated i is formed on the way
  logic [23:0]        sample_read;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [12:0] x_i_negated;

  always_ff @(posedge gated_clk) begin
    sample_read <= sample;
    x_i <= sample_read[11:0];
    x_q <= sample_read[23:12];
    x_i_negated <= -13'(signed'(sample_read[11:0]));
  end

  // products reduced to carry-save form
  logic [15:0][20:0] rows_i;
  logic [15:0][20:0] rows_q;
  logic [20:0]       sum_i;
  logic [20:0]       carry_i;
  logic [20:0]       sum_q;
  logic [20:0]       carry_q;

  assign rows_i = {product_rows(13'(x_i), sequence_value[7:0]), product_rows(13'(x_q), sequence_value[15:8])};
  assign rows_q = {product_rows(13'(x_q), sequence_value[7:0]), product_rows(x_i_negated, sequence_value[15:8])};

  always_ff @(posedge gated_clk) begin
    {carry_i, sum_i} <= compress(rows_i);
    {carry_q, sum_q} <= compress(rows_q);
  end

  // product sums and round half-up
  always_ff @(posedge gated_clk) begin
    despread_i <= 14'((sum_i + carry_i + 21'd64) >> 7);
    despread_q <= 14'((sum_q + carry_q + 21'd64) >> 7);
  end

  // rows of a signed product modulo 2^21, the sign row is inverted and its +1 rides in row 1
  function automatic logic [7:0][20:0] product_rows(input logic signed [12:0] multiplicand, input logic [7:0] multiplier);
    logic [20:0] extended;

    extended = 21'(multiplicand);
    for (int b = 0; b < 7; b++) begin
      product_rows[b] = multiplier[b] ? extended << b : 21'd0;
    end
    product_rows[7] = multiplier[7] ? ~(extended << 7) : 21'd0;
    product_rows[1][0] = multiplier[7];
  endfunction

  function automatic logic [1:0][20:0] compress(input logic [15:0][20:0] rows);
    logic [7:0][20:0] first;
    logic [3:0][20:0] second;

    first[1:0] = compress4(rows[3:0]);
    first[3:2] = compress4(rows[7:4]);
    first[5:4] = compress4(rows[11:8]);
    first[7:6] = compress4(rows[15:12]);
    second[1:0] = compress4(first[3:0]);
    second[3:2] = compress4(first[7:4]);
    return compress4(second);
  endfunction

  function automatic logic [1:0][20:0] compress4(input logic [3:0][20:0] rows);
    logic [20:0] sum;
    logic [20:0] carry;
    logic [20:0] sum_out;
    logic [20:0] carry_out;

    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_out = sum ^ carry ^ rows[3];
    carry_out = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
    return {carry_out, sum_out};
  endfunction

endmodule
