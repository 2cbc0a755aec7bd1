source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_figures.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "setup_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene max] 1]"
  puts $report "setup_tns_ps_$corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"
  puts $report "hold_wns_ps_$corner [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $report "cells $cells"
puts $report [format "utilization_pct %.2f" [expr {100 * $area / $core_area}]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 5

# outline of every instance, SRAM, density limit and pin for the picture
set boxes [open $::env(REPORTS_DIR)/3_place_boxes.txt w]
proc box_line {kind box group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f %s" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}] $group]
}
puts $boxes [box_line die [$block getDieArea] -]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes [box_line macro [$inst getBBox] -]
  } elseif {[$master getType] eq "CORE"} {
    set name [$inst getName]
    set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    puts $boxes [box_line cell [$inst getBBox] $group]
  }
}
foreach blockage [$block getBlockages] {
  puts $boxes [box_line blockage [$blockage getBBox] [$blockage getMaxDensity]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $boxes [box_line pin [$pin getBBox] -]
  }
}
close $boxes
