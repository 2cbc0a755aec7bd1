# functional mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# mode
# scan_en is held low in functional mode, so the scan multiplexers and the
# test enables of the clock gates stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set ingress_outputs [get_ports -filter "direction == output" s_axis_*]
set_load 3 $ingress_outputs

set result_inputs [get_ports -filter "direction == input" m_axis_*]
set result_outputs [get_ports -filter "direction == output" m_axis_*]
set_load 10 $result_outputs

set host_inputs [get_ports -filter "direction == input" ahb_*]
set host_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_load 5 $host_outputs

set_load 5 [get_ports scan_out*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM Liberty views are typical-only, so their delays carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -filter "is_memory == 1" */*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -filter "is_memory == 1" */*]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival hclk]

# ingress, west edge
set_input_delay {*}$core_clock -max 400 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 400 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# results, east edge
set_input_delay {*}$core_clock -max 500 $result_inputs
set_input_delay {*}$core_clock -min 0 $result_inputs
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# host bus and interrupt, north edge
set_input_delay {*}$host_clock -max 2000 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 2000 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# scan ports, south edge
set scan_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $scan_chain_inputs
set_input_delay {*}$core_clock -min 0 $scan_chain_inputs
set_output_delay {*}$core_clock -max 400 $scan_chain_outputs
set_output_delay {*}$core_clock -min 0 $scan_chain_outputs
set_input_delay {*}$host_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$host_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$host_clock -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$host_clock 0 [get_ports hresetn]
# rst_n and hresetn are asserted asynchronously and reach only the first stage
# of their synchronizers, so they get a bound instead of a clocked budget.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# no hold check applies at a synchronizer input
set_false_path -hold -from [get_ports {rst_n hresetn}]

# crossings between clk and hclk
# The clocks are asynchronous. Every path between them ends at a synchronizer
# first stage or at a register that loads held payload after a synchronized
# toggle, so the delay is bounded to one core period instead of being timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
