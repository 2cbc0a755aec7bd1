include = "signoff/pca_sram32.limits.toml"
design = "design_sram32.json"
patience = 4

[vars]
# the database that the layout checks read; -D stage=3_place tries them early
stage = "6_final"
# the synthesized netlist that the layout was made from
synth = "build/flow/results/asap7/pca/sram32/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/flow/results/asap7/pca/sram32/$stage.odb"
gds = "build/flow/results/asap7/pca/sram32/6_final.gds"

# Release 4.0 is the 1.2 GHz grade with every SRAM built from 256 x 32
# slices. Its standard cells keep release 2.0's energy goal (release 2.0
# itself reached 1,418.9 nJ in run release-11).
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "standard_cell_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
max = 1494.6

[[goal]]
figure = "workload_ns"
max = 68908.37

[[mode]]
name = "func"
sdc = ["constraints/pca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# clock and reset pins carry the same driver as the data ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

# scan ports, both modes; the specification gives no budget for them, so they take the ingress figures
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[coverage.exclude]]
module = "ahb_bridge"
text = ["else if (toggles_agree)"]
reason = "the toggles disagree in WAIT only after a fabric reset shorter than the minimum of 8 hclk cycles"

[[coverage.exclude]]
module = "ahb_bridge"
text = ["default: state_next = IDLE;"]
reason = "no input leads to the unused state codes"

[[coverage.exclude]]
module = "ahb_bridge"
text = ["HELD_2: state_next = HELD_3;"]
reason = "needs the hresetn synchronizer to resolve a cycle late, which a zero-delay simulation cannot produce"

[[coverage.exclude]]
module = "sine_table"
text = ["default: value = 9'd0;"]
reason = "the index is r or 256 - r with r from 0 to 255, so it never exceeds 256"

# resets and the bridge handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_toggle", "u_ahb_bridge.response_toggle", "u_hrst_sync.data_out"]
reason = "handshake toggles and the fabric reset state, one two-flop synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.irq_level"]
reason = "interrupt level into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.address", "u_ahb_bridge.write", "u_ahb_bridge.request_write_data"]
reason = "request payload, held from the request toggle until the acknowledgement, loaded in clk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_read_data", "u_ahb_bridge.response_error"]
reason = "response payload, loaded with the response toggle and read in hclk once the synchronized toggles agree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after floorplan and stitched into nine chains after placement; the RTL has the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and every transfer is a single access to this slave, so both are served alike"
