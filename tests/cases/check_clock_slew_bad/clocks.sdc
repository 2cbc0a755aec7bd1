create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# tighter than any BUFx2 output, so every buffered clock pin is over
set_max_transition 8 -clock_path [get_clocks clk]
