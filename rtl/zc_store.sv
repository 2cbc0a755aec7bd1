module zc_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         zc_read,
  input  logic [8:0]   zc_beat,
  input  logic         host_valid,
  input  logic         host_write,
  input  logic [7:0]   host_address,
  input  logic [127:0] host_write_data,
  output logic [127:0] host_read_data,
  output logic         host_read_valid,
  output logic [63:0]  sequence_data
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  logic [127:0] captured;
  logic         read_done;
  logic         host_read_issued;
  logic         host_read_done;
  logic         half_issued;
  logic         half_done;
  logic         half;
  logic         gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (zc_read || host_valid || chip_enable || read_done || host_read_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // macro inputs, host accesses come only while the ingress is idle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= zc_read || host_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_enable <= host_valid && host_write;
    address <= host_valid ? host_address : zc_beat[8:1];
    half_issued <= zc_beat[0];
    write_data <= host_write_data;
  end

  sram_256x128 u_sram (
    .clk          (gated_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // capture
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_done <= 1'b0;
      host_read_issued <= 1'b0;
      host_read_done <= 1'b0;
      host_read_valid <= 1'b0;
    end else begin
      read_done <= chip_enable && !write_enable;
      host_read_issued <= host_valid && !host_write;
      host_read_done <= host_read_issued;
      host_read_valid <= host_read_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_done <= half_issued;
    half <= half_done;
    if (read_done) begin
      captured <= read_data;
    end
  end

  assign host_read_data = captured;
  assign sequence_data = half ? captured[127:64] : captured[63:0];

endmodule
