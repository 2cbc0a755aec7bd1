module derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [15:0] estimate,
  input  logic [16:0] phase_start,
  input  logic [16:0] phase_step,
  output logic        sum_valid,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q
);

  logic        gated_clk;
  logic        active;

  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic [15:0] estimate_1;
  logic [16:0] phase;
  logic [16:0] step;

  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic [15:0] estimate_2;
  logic [1:0]  quadrant_2;
  logic [8:0]  index_2;
  logic [8:0]  complement_2;

  logic        valid_3;
  logic        first_3;
  logic        last_3;
  logic [15:0] estimate_3;
  logic [1:0]  quadrant_3;
  logic [8:0]  table_direct;
  logic [8:0]  table_complement;
  logic [8:0]  direct_3;
  logic [8:0]  complement_3;

  logic        valid_4;
  logic        first_4;
  logic        last_4;
  logic [15:0] estimate_4;
  logic [8:0]  sine_magnitude;
  logic [8:0]  cosine_magnitude;
  logic signed [9:0] sine_4;
  logic signed [9:0] cosine_4;

  logic        valid_5;
  logic        first_5;
  logic        last_5;
  logic signed [3:0] estimate_i_high;
  logic signed [4:0] estimate_i_low;
  logic signed [3:0] estimate_q_high;
  logic signed [4:0] estimate_q_low;
  logic signed [13:0] i_cos_high;
  logic signed [14:0] i_cos_low;
  logic signed [13:0] q_sin_high;
  logic signed [14:0] q_sin_low;
  logic signed [13:0] i_sin_high;
  logic signed [14:0] i_sin_low;
  logic signed [13:0] q_cos_high;
  logic signed [14:0] q_cos_low;

  logic        valid_6;
  logic        first_6;
  logic        last_6;
  logic signed [18:0] rotated_i_full;
  logic signed [18:0] rotated_q_full;
  logic signed [9:0]  rotated_i;
  logic signed [9:0]  rotated_q;

  logic signed [16:0] sum_i_next;
  logic signed [16:0] sum_q_next;
  logic signed [15:0] sum_i_saturated;
  logic signed [15:0] sum_q_saturated;

  assign active = word_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | sum_valid | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pipeline control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_1 <= word_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      sum_valid <= valid_6 & last_6;
    end
  end

  // phase accumulator
  always_ff @(posedge gated_clk) begin
    first_1 <= word_first;
    last_1 <= word_last;
    estimate_1 <= estimate;
    if (word_valid) begin
      if (word_first) begin
        phase <= phase_start;
        step <= phase_step;
      end else begin
        phase <= phase + step;
      end
    end
  end

  // table index
  logic [16:0] phase_rounded;
  logic [7:0]  index;

  assign phase_rounded = phase + 17'd64;
  assign index = phase_rounded[14:7];

  always_ff @(posedge gated_clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    estimate_2 <= estimate_1;
    quadrant_2 <= phase_rounded[16:15];
    index_2 <= {1'b0, index};
    complement_2 <= 9'd256 - {1'b0, index};
  end

  // table lookup
  sine_table u_table_direct (
    .index (index_2),
    .value (table_direct)
  );

  sine_table u_table_complement (
    .index (complement_2),
    .value (table_complement)
  );

  always_ff @(posedge gated_clk) begin
    first_3 <= first_2;
    last_3 <= last_2;
    estimate_3 <= estimate_2;
    quadrant_3 <= quadrant_2;
    direct_3 <= table_direct;
    complement_3 <= table_complement;
  end

  // quadrant
  assign sine_magnitude = quadrant_3[0] ? complement_3 : direct_3;
  assign cosine_magnitude = quadrant_3[0] ? direct_3 : complement_3;

  always_ff @(posedge gated_clk) begin
    first_4 <= first_3;
    last_4 <= last_3;
    estimate_4 <= estimate_3;
    if (quadrant_3[1]) begin
      sine_4 <= -$signed({1'b0, sine_magnitude});
    end else begin
      sine_4 <= $signed({1'b0, sine_magnitude});
    end
    if (quadrant_3[0] ^ quadrant_3[1]) begin
      cosine_4 <= -$signed({1'b0, cosine_magnitude});
    end else begin
      cosine_4 <= $signed({1'b0, cosine_magnitude});
    end
  end

  // partial products
  assign estimate_i_high = estimate_4[7:4];
  assign estimate_i_low = {1'b0, estimate_4[3:0]};
  assign estimate_q_high = estimate_4[15:12];
  assign estimate_q_low = {1'b0, estimate_4[11:8]};

  always_ff @(posedge gated_clk) begin
    first_5 <= first_4;
    last_5 <= last_4;
    i_cos_high <= estimate_i_high * cosine_4;
    i_cos_low <= estimate_i_low * cosine_4;
    q_sin_high <= estimate_q_high * sine_4;
    q_sin_low <= estimate_q_low * sine_4;
    i_sin_high <= estimate_i_high * sine_4;
    i_sin_low <= estimate_i_low * sine_4;
    q_cos_high <= estimate_q_high * cosine_4;
    q_cos_low <= estimate_q_low * cosine_4;
  end

  // rotation, round half-up by 9
  assign rotated_i_full = (19'(i_cos_high) <<< 4) + 19'(i_cos_low) - (19'(q_sin_high) <<< 4) - 19'(q_sin_low) + 19'sd256;
  assign rotated_q_full = (19'(i_sin_high) <<< 4) + 19'(i_sin_low) + (19'(q_cos_high) <<< 4) + 19'(q_cos_low) + 19'sd256;

  always_ff @(posedge gated_clk) begin
    first_6 <= first_5;
    last_6 <= last_5;
    rotated_i <= rotated_i_full[18:9];
    rotated_q <= rotated_q_full[18:9];
  end

  // intercept accumulator
  assign sum_i_next = 17'($signed(sum_i)) + 17'(rotated_i);
  assign sum_q_next = 17'($signed(sum_q)) + 17'(rotated_q);
  assign sum_i_saturated = (sum_i_next[16] != sum_i_next[15]) ? {sum_i_next[16], {15{~sum_i_next[16]}}} : sum_i_next[15:0];
  assign sum_q_saturated = (sum_q_next[16] != sum_q_next[15]) ? {sum_q_next[16], {15{~sum_q_next[16]}}} : sum_q_next[15:0];

  always_ff @(posedge gated_clk) begin
    if (valid_6) begin
      if (first_6) begin
        sum_i <= 16'(rotated_i);
        sum_q <= 16'(rotated_q);
      end else begin
        sum_i <= sum_i_saturated;
        sum_q <= sum_q_saturated;
      end
    end
  end

endmodule
