# Setup repair on the placed netlist, over both corners. Hold waits for the
# clock tree, since ideal clocks would call for buffers that the tree removes.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_worst_slack -min
