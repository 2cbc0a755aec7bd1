set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] macro_plan.tcl]
set plan [macro_plan]
set pin_channel $::env(PCA_PIN_CHANNEL)

# place_macro puts the pins on their M4 tracks, which can push a macro past the
# core edge that it is flush with, so it steps back by whole track pitches.
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
dict for {role entry} $plan {
  set stacked [dict create]
  foreach place [dict get $entry places] {
    lassign $place inst x y orientation column row

    # a slice stacks on the one placed before it in its column, a gap apart
    if {$row > 0} {
      set below [[dict get $stacked $column] getBBox]
      if {"south" in [dict get $entry edges]} {
        set y [expr {[$below yMax] / double($dbu) + [dict get $entry stack_gap]}]
      } else {
        set y [expr {[$below yMin] / double($dbu) - [dict get $entry height] - [dict get $entry stack_gap]}]
      }
    }
    for {set step 0} {$step < 4} {incr step} {
      $inst setPlacementStatus UNPLACED
      log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set box [$inst getBBox]
      if {[$box xMax] > [$core xMax]} {
        set x [expr {$x - $track_pitch}]
      } elseif {[$box yMax] > [$core yMax]} {
        set y [expr {$y - $track_pitch}]
      } else {
        break
      }
    }
    $inst setPlacementStatus LOCKED
    dict set stacked $column $inst
  }
}

# placement density
# The SRAM pin channels are held below the global density to keep room for the
# capture registers and for the hold buffers that come with the clock tree.
# The lanes converge on the transform and crossbar at the centre and fan out
# again, so the centre is held lower still to leave routing room.
proc partial_blockage {x1 y1 x2 y2 density} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
}

# one region per channel: in front of a column whose pins face out of its
# role, or between two columns of a role that face each other
proc box_span {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    set low [expr {$low eq {} ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq {} ? [$box yMax] : max($high, [$box yMax])}]
  }
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

dict for {role entry} $plan {
  set orientations [dict get $entry orientations]
  set columns [llength $orientations]
  set column_insts [dict create]
  foreach place [dict get $entry places] {
    dict lappend column_insts [lindex $place 4] [lindex $place 0]
  }
  for {set column 0} {$column < $columns} {incr column} {
    set insts [dict get $column_insts $column]
    set box [[lindex $insts 0] getBBox]
    lassign [box_span $insts] low high
    set orientation [lindex $orientations $column]
    if {[pins_east $orientation]} {
      set edge [expr {[$box xMax] / double($dbu)}]
      if {$column + 1 < $columns && ![pins_east [lindex $orientations [expr {$column + 1}]]]} {
        set facing [dict get $column_insts [expr {$column + 1}]]
        lassign [box_span [concat $insts $facing]] low high
        set far [expr {[[[lindex $facing 0] getBBox] xMin] / double($dbu)}]
        partial_blockage $edge $low $far $high $::env(PCA_CHANNEL_DENSITY)
        incr column
      } else {
        partial_blockage $edge $low [expr {$edge + $pin_channel}] $high $::env(PCA_CHANNEL_DENSITY)
      }
    } elseif {$column == 0 || [pins_east [lindex $orientations [expr {$column - 1}]]] == 0} {
      set edge [expr {[$box xMin] / double($dbu)}]
      partial_blockage [expr {$edge - $pin_channel}] $low $edge $high $::env(PCA_CHANNEL_DENSITY)
    }
  }
}

# the centre, from the lanes east of the ZC store to the estimate banks
set zc_east [expr {[dict get $plan zc x] + [dict get $plan zc footprint]}]
set lanes_east [expr {[pins_east [lindex [dict get $plan zc orientations] end]] ? $zc_east + $pin_channel : $zc_east}]
set e0_x [dict get $plan e0 x]
set centre_west [expr {$lanes_east + ($e0_x - $pin_channel - $lanes_east) / 3.0}]
set centre_east [expr {$e0_x - $pin_channel}]
set centre_south [expr {$core_ly + ($core_uy - $core_ly) / 4.0}]
set centre_north [expr {$core_uy - ($core_uy - $core_ly) / 4.0}]
partial_blockage $centre_west $centre_south $centre_east $centre_north $::env(PCA_CENTRE_DENSITY)
