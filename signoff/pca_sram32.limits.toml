kind = "block"
kit = "asap7"

# the 32-bit memory set of the same block
# planned 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
# shorter clock period bounds every crossing and asynchronous input
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# ingress, abutting the FFT on the west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# results, across a channel on the east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# host bus and interrupt, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per SRAM macro; each 32-bit slice is a macro with its own periphery
[power]
macro_mw.fakeram7_256x32 = 3.0

# sustained ingress rate: 1,632 subcarriers at four a cycle
[[goal]]
figure = "bench_cycles_per_branch"
max = 408

# two 256x128 and four 256x64 SRAMs placed, as sixteen 256x32 slices
[[goal]]
figure = "macro_area_um2"
min = 5617

# outline fixed at RTL freeze: 3:2, sized for 46% utilization at the first synthesis
[[goal]]
figure = "die_area_um2"
max = 36029

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
