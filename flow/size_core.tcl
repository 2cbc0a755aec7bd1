# outline for a stated utilization (PCA_SIZE_UTILIZATION, default 0.46), to be frozen in the settings
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {[info exists ::env(PCA_SIZE_UTILIZATION)] ? $::env(PCA_SIZE_UTILIZATION) : 0.46}]
set row_height 0.27
set site_width 0.054
# margins of 8 rows and 60 sites keep the core at the die's 3:2
set margin_y [expr {8 * $row_height}]
set margin_x [expr {60 * $site_width}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_target / 1.5) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {1.5 * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "export PCA_SYNTH_AREA_UM2 = %.1f" $cell_area]
