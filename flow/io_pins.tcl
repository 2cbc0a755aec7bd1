set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The corner SRAMs stand against the west and east edges from the top down, so
# the streams use those edges below them, clear of the SRAM pin channels.
source [file join [file dirname [info script]] macro_plan.tcl]
set plan [macro_plan]
set stream_top [expr {$core_uy - [dict get $plan zc tall] - 5.0}]
set stream_bottom [expr {$core_ly + 5.0}]
set middle_west [expr {$core_lx + [dict get $plan zc footprint] + 5.0}]
set middle_east [expr {[dict get $plan e0 x] - 5.0}]

# The north and south pins stay between the ZC SRAM and the estimate pairs.
set regions [dict create \
  west left:$stream_bottom-$stream_top \
  east right:$stream_bottom-$stream_top \
  north top:$middle_west-$middle_east \
  south bottom:$middle_west-$middle_east]

# clk enters below the centroid of its registers, rst_n beside it, on the
# south edge's layer (IO_PLACER_V is not set at the floorplan). A pin off the
# M5 tracks has no access point, and detailed routing then stops (DRT-0255).
set clock_layer [[ord::get_db_tech] findLayer M5]
set track_xs [[$block findTrackGrid $clock_layer] getGridX]
proc nearest_track {tracks x dbu} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x * $dbu) < abs($best - $x * $dbu)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}
set clock_x $::env(PCA_CLOCK_PIN_X)
set pin_width 0.024
set pin_depth 0.084

# A pin under a south SRAM or its halo moves to the nearest side clear of
# them, rst_n included.
set halo $::env(MACRO_ROWS_HALO_X)
set track_pitch [expr {[$clock_layer getPitch] / double($dbu)}]
set spans {}
foreach role {e2 e3} {
  foreach place [dict get $plan $role places] {
    set sram_x [lindex $place 1]
    set width [dict get $plan $role width]
    lappend spans [list [expr {$sram_x - $halo - $pin_width / 2 - $track_pitch}] \
      [expr {$sram_x + $width + $halo + $pin_width / 2 + $track_pitch + 2.0}] $sram_x]
  }
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
  if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
  } else {
    lappend merged $span
  }
}
foreach span $merged {
  lassign $span west east sram_x
  if {$clock_x > $west && $clock_x < $east} {
    set clock_x [expr {$clock_x - $west < $east - $clock_x ? $west : $east}]
    utl::info FLW 910 [format "clk pin moved off the SRAM at x = %.2f um to x = %.2f um" $sram_x $clock_x]
  }
}
foreach {name x} [list clk $clock_x rst_n [expr {$clock_x - 2.0}]] {
  place_pin -pin_name $name -layer M5 -location [list [nearest_track $track_xs $x $dbu] [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
}

# the first pattern that matches a port gives its edge
set groups [dict create]
set planned {clk rst_n}
foreach entry $::env(PCA_PIN_EDGES) {
  lassign [split $entry :] pattern edge
  foreach name [port_names $pattern] {
    if {$name ni $planned} {
      dict lappend groups $edge $name
      lappend planned $name
    }
  }
}
dict for {edge names} $groups {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}
