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
set corner_sram [[ord::get_db] findMaster fakeram_256x128]
set wide_width [expr {[$corner_sram getWidth] / double($dbu)}]
set wide_height [expr {[$corner_sram getHeight] / double($dbu)}]
set stream_top [expr {$core_uy - $wide_height - 5.0}]
set stream_bottom [expr {$core_ly + 5.0}]

set estimate_sram [[ord::get_db] findMaster fakeram_256x64]
set narrow_width [expr {[$estimate_sram getWidth] / double($dbu)}]
set middle_west [expr {$core_lx + $wide_width + 5.0}]
set pin_channel 20.0
set middle_east [expr {$core_ux - $wide_width - 2 * ($pin_channel + $narrow_width) - 5.0}]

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

# A pin under E2 or E3 or their halos moves to the nearest side clear of them,
# rst_n included. The SRAMs' spans follow flow/macros.tcl.
set halo $::env(MACRO_ROWS_HALO_X)
set e1_x [expr {$core_ux - $wide_width - $pin_channel - $narrow_width}]
set e0_x [expr {$e1_x - $pin_channel - $narrow_width}]
set track_pitch [expr {[$clock_layer getPitch] / double($dbu)}]
foreach sram_x [list $e0_x $e1_x] {
  set west [expr {$sram_x - $halo - $pin_width / 2 - $track_pitch}]
  set east [expr {$sram_x + $narrow_width + $halo + $pin_width / 2 + $track_pitch + 2.0}]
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
