set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# find the six SRAMs
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    fakeram_256x128 {
      if {[string match -nocase *zc* $name]} {
        dict lappend macros zc $inst
      } elseif {[string match -nocase *track* $name]} {
        dict lappend macros tracking $inst
      }
    }
    fakeram_256x64 {
      # E0 to E3 by name, else by the index of the generate loop
      if {[regexp -nocase {(?:^|[^a-z])e([0-3])(?![0-9])} $name -> bank]
          || [regexp {\[([0-3])\\?\]} $name -> bank]} {
        dict lappend macros e$bank $inst
      }
    }
  }
}
foreach role {zc tracking e0 e1 e2 e3} {
  if {![dict exists $macros $role] || [llength [dict get $macros $role]] != 1} {
    utl::error FLW 901 "expected exactly one SRAM for $role, found [expr {[dict exists $macros $role] ? [llength [dict get $macros $role]] : 0}]"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Each pin edge keeps a channel for the capture registers and the hold buffers
# that the 50 ps SRAM hold time calls for.
set pin_channel 20.0

lassign [macro_size [dict get $macros zc]] wide_width wide_height
lassign [macro_size [dict get $macros e0]] narrow_width narrow_height

# ZC store, north-west corner, pins east
set zc_x $core_lx
set zc_y [expr {$core_uy - $wide_height}]

# tracking SRAM, north-east corner, pins west
set tracking_x [expr {$core_ux - $wide_width}]
set tracking_y [expr {$core_uy - $wide_height}]

# estimate buffer pairs, pins facing across their shared channel
set e1_x [expr {$tracking_x - $pin_channel - $narrow_width}]
set e0_x [expr {$e1_x - $pin_channel - $narrow_width}]
set north_y [expr {$core_uy - $narrow_height}]
set south_y $core_ly

set orientations [dict create]
foreach entry $::env(PCA_MACRO_PLAN) {
  lassign [split $entry :] role orientation
  dict set orientations $role $orientation
}

set plan {}
foreach {role x y} [list \
  zc       $zc_x       $zc_y \
  tracking $tracking_x $tracking_y \
  e0       $e0_x       $north_y \
  e1       $e1_x       $north_y \
  e2       $e0_x       $south_y \
  e3       $e1_x       $south_y] {
  lappend plan $role $x $y [dict get $orientations $role]
}

# place_macro puts the pins on their M4 tracks, which can push a macro past the
# core edge that it is flush with, so it steps back by whole track pitches.
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
foreach {role x y orientation} $plan {
  set inst [dict get $macros $role]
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

foreach {role x y orientation} $plan {
  set box [[dict get $macros $role] getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$orientation in {MY R180}} {
    set edge [expr {[$box xMax] / double($dbu)}]
    partial_blockage $edge $low [expr {$edge + $pin_channel}] $high $::env(PCA_CHANNEL_DENSITY)
  } else {
    set edge [expr {[$box xMin] / double($dbu)}]
    partial_blockage [expr {$edge - $pin_channel}] $low $edge $high $::env(PCA_CHANNEL_DENSITY)
  }
}

set lanes_east [expr {$zc_x + $wide_width + $pin_channel}]
set centre_west [expr {$lanes_east + ($e0_x - $pin_channel - $lanes_east) / 3.0}]
set centre_east [expr {$e0_x - $pin_channel}]
set centre_south [expr {$core_ly + ($core_uy - $core_ly) / 4.0}]
set centre_north [expr {$core_uy - ($core_uy - $core_ly) / 4.0}]
partial_blockage $centre_west $centre_south $centre_east $centre_north $::env(PCA_CENTRE_DENSITY)
