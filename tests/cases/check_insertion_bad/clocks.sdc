create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
