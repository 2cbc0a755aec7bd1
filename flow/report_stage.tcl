source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PCA_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the stage, read before the constraints so that the port
# budgets count from the right clock arrivals
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/$stage.spef
}

set ::clock_tree_built 1
read_sdc $::env(PCA_SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "setup_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene max] 1]"
  puts $report "setup_tns_ps_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"
  puts $report "hold_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}

# cells and utilization without filler and decap cells, as after placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $report "cells $cells"
puts $report [format "utilization_pct %.2f" [expr {100 * $area / $core_area}]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 5
report_checks -path_delay min -scenes slow -group_path_count 2
report_clock_skew
