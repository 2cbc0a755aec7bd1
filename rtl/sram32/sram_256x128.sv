module sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // slice k holds bits 32k to 32k + 31
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data[32 * slice +: 32]),
      .rd_out  (read_data[32 * slice +: 32])
    );
  end

endmodule
