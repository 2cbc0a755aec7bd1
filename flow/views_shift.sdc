
# scan_en against each clock, into the scan flops and the clock gates
# Its paths between the two clocks are false, since the tester holds scan_en
# steady across every shift and capture edge of both clocks.
set_input_delay -clock hclk -max 2000 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
