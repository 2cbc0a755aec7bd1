module cordic #(
  parameter int INFO_WIDTH = 19
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  priority_valid,
  input  logic [23:0]           priority_x,
  input  logic [23:0]           priority_y,
  input  logic [INFO_WIDTH-1:0] priority_info,
  input  logic                  request_valid,
  input  logic [23:0]           request_x,
  input  logic [23:0]           request_y,
  input  logic [INFO_WIDTH-1:0] request_info,
  output logic                  request_ready,
  output logic                  result_valid,
  output logic [INFO_WIDTH-1:0] result_info,
  output logic [15:0]           result_angle,
  output logic [15:0]           result_magnitude
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) in 2^-20 turn, iteration 0 in the low word
  localparam logic [ITERATIONS*20-1:0] ARCTANGENT = {
    20'd5, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163, 20'd326, 20'd652,
    20'd1304, 20'd2607, 20'd5213, 20'd10417, 20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  logic gated_clk;
  logic active;

  logic                     stage_valid [ITERATIONS+1];
  logic [INFO_WIDTH-1:0]    stage_info [ITERATIONS+1];
  logic signed [25:0]       stage_x [ITERATIONS+1];
  logic signed [25:0]       stage_y [ITERATIONS];
  logic [19:0]              stage_z [ITERATIONS+1];

  logic                     product_valid;
  logic [INFO_WIDTH-1:0]    product_info;
  logic [15:0]              product_angle;
  logic signed [41:0]       partial_0;
  logic signed [41:0]       partial_1;
  logic signed [41:0]       partial_2;
  logic signed [41:0]       partial_3;

  logic                     sum_valid;
  logic [INFO_WIDTH-1:0]    sum_info;
  logic [15:0]              sum_angle;
  logic signed [41:0]       sum_0;
  logic signed [41:0]       sum_1;
  logic signed [41:0]       magnitude_full;

  logic                     pipeline_busy;

  always_comb begin
    pipeline_busy = product_valid | sum_valid | result_valid;
    for (int i = 0; i <= ITERATIONS; i++) begin
      pipeline_busy = pipeline_busy | stage_valid[i];
    end
  end

  assign active = priority_valid | request_valid | pipeline_busy | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // slope requests win the arbiter
  assign request_ready = ~priority_valid;

  logic [23:0]           input_x;
  logic [23:0]           input_y;
  logic [INFO_WIDTH-1:0] input_info;

  assign input_x = priority_valid ? priority_x : request_x;
  assign input_y = priority_valid ? priority_y : request_y;
  assign input_info = priority_valid ? priority_info : request_info;

  // pre-rotation into the right half-plane
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= priority_valid | request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_info[0] <= input_info;
    if (input_x[23]) begin
      stage_x[0] <= -26'($signed(input_x));
      stage_y[0] <= -26'($signed(input_y));
      stage_z[0] <= 20'h80000;
    end else begin
      stage_x[0] <= 26'($signed(input_x));
      stage_y[0] <= 26'($signed(input_y));
      stage_z[0] <= 20'h00000;
    end
  end

  // vectoring iterations
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stage_valid[i+1] <= 1'b0;
      end else begin
        stage_valid[i+1] <= stage_valid[i];
      end
    end

    always_ff @(posedge gated_clk) begin
      stage_info[i+1] <= stage_info[i];
      if (!stage_y[i][25]) begin
        stage_x[i+1] <= stage_x[i] + (stage_y[i] >>> i);
        stage_z[i+1] <= stage_z[i] + ARCTANGENT[20*i +: 20];
      end else begin
        stage_x[i+1] <= stage_x[i] - (stage_y[i] >>> i);
        stage_z[i+1] <= stage_z[i] - ARCTANGENT[20*i +: 20];
      end
    end

    if (i < ITERATIONS - 1) begin : g_y
      always_ff @(posedge gated_clk) begin
        if (!stage_y[i][25]) begin
          stage_y[i+1] <= stage_y[i] - (stage_x[i] >>> i);
        end else begin
          stage_y[i+1] <= stage_y[i] + (stage_x[i] >>> i);
        end
      end
    end
  end

  // gain correction, x * 39797 as CSD terms 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  logic signed [41:0] final_x;
  logic [19:0]        angle_rounded;

  assign final_x = 42'(stage_x[ITERATIONS]);
  assign angle_rounded = stage_z[ITERATIONS] + 20'd8;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= stage_valid[ITERATIONS];
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_info <= stage_info[ITERATIONS];
    product_angle <= angle_rounded[19:4];
    partial_0 <= (final_x <<< 15) + (final_x <<< 13);
    partial_1 <= (final_x <<< 10) + (final_x <<< 7);
    partial_2 <= (final_x <<< 4) - (final_x <<< 2);
    partial_3 <= final_x + 42'sd8388608;
  end

  always_ff @(posedge gated_clk) begin
    sum_info <= product_info;
    sum_angle <= product_angle;
    sum_0 <= partial_0 - partial_1;
    sum_1 <= partial_3 - partial_2;
  end

  assign magnitude_full = sum_0 + sum_1;

  always_ff @(posedge gated_clk) begin
    result_info <= sum_info;
    result_angle <= sum_angle;
    result_magnitude <= magnitude_full[39:24];
  end

endmodule
