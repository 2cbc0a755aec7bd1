# SRAM roles and their planned places, shared by flow/macros.tcl and
# flow/io_pins.tcl. A role is one macro or the slices of its wrapper.
# PCA_MACRO_PLAN gives each role the orientation of each column of slices
# (comma separated, west to east) and the core edges that it stands against.
# Slice k goes into column k / rows, row k % rows, counted from the edge.

proc sram_role {name} {
  set name [string tolower $name]
  if {[string match *zc* $name]} {
    return zc
  } elseif {[string match *track* $name]} {
    return tracking
  } elseif {[regexp {(?:^|[^a-z])e([0-3])(?![0-9])} $name -> bank]
            || [regexp {\[([0-3])\\?\]} $name -> bank]} {
    return e$bank
  }
  return {}
}

proc sram_slice {name} {
  if {[regexp {g_slice\\?\[([0-9]+)\\?\]} $name -> slice]} {
    return $slice
  }
  return 0
}

proc pins_east {orientation} {
  return [expr {$orientation in {MY R180}}]
}

proc macro_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]

  # Each pin edge keeps a channel for the capture registers and the hold
  # buffers that the 50 ps SRAM hold time calls for.
  set channel $::env(PCA_PIN_CHANNEL)
  set stack_gap $::env(PCA_MACRO_STACK_GAP)

  # roles by instance path
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set role [sram_role [$inst getName]]
    if {$role ne {}} {
      dict set found $role [sram_slice [$inst getName]] $inst
    }
  }

  set slices [dict create]
  foreach entry $::env(PCA_MACRO_SLICES) {
    lassign [split $entry :] role count
    dict set slices $role $count
  }
  set plan [dict create]
  foreach entry $::env(PCA_MACRO_PLAN) {
    lassign [split $entry :] role orientations edges
    set orientations [split $orientations ,]
    set count [expr {[dict exists $slices $role] ? [dict get $slices $role] : 1}]
    set insts {}
    for {set slice 0} {$slice < $count} {incr slice} {
      if {![dict exists $found $role $slice]} {
        utl::error FLW 901 "expected $count SRAM slices for $role, slice $slice not found"
      }
      lappend insts [dict get $found $role $slice]
    }
    if {[dict exists $found $role] && [dict size [dict get $found $role]] != $count} {
      utl::error FLW 902 "expected $count SRAM slices for $role, found [dict size [dict get $found $role]]"
    }
    set columns [llength $orientations]
    if {$count % $columns} {
      utl::error FLW 903 "$role: $count slices do not fill $columns columns"
    }
    set master [[lindex $insts 0] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # columns facing each other share one channel, backs abut
    set offsets [list 0]
    set footprint $width
    for {set column 1} {$column < $columns} {incr column} {
      set gap [expr {[pins_east [lindex $orientations [expr {$column - 1}]]] || ![pins_east [lindex $orientations $column]] ? $channel : 0}]
      lappend offsets [expr {$footprint + $gap}]
      set footprint [expr {$footprint + $gap + $width}]
    }
    dict set plan $role [dict create insts $insts orientations $orientations edges [split $edges +] \
      rows [expr {$count / $columns}] offsets $offsets width $width height $height \
      footprint $footprint tall [expr {$count / $columns * $height + ($count / $columns - 1) * $stack_gap}] \
      stack_gap $stack_gap]
  }
  foreach role {zc tracking e0 e1 e2 e3} {
    if {![dict exists $plan $role]} {
      utl::error FLW 904 "PCA_MACRO_PLAN has no entry for $role"
    }
  }

  # role origins: the corner SRAMs at the core corners, the estimate banks
  # west of the tracking SRAM with a channel where a pin edge faces the gap
  dict set plan zc x $core_lx
  dict set plan tracking x [expr {$core_ux - [dict get $plan tracking footprint]}]
  set east_x [dict get $plan tracking x]
  set east_role tracking
  foreach role {e1 e0} {
    set west_pins [expr {![pins_east [lindex [dict get $plan $east_role orientations] 0]]}]
    set east_pins [pins_east [lindex [dict get $plan $role orientations] end]]
    set gap [expr {$west_pins || $east_pins ? $channel : 0}]
    dict set plan $role x [expr {$east_x - $gap - [dict get $plan $role footprint]}]
    set east_x [dict get $plan $role x]
    set east_role $role
  }
  dict set plan e2 x [dict get $plan e0 x]
  dict set plan e3 x [dict get $plan e1 x]

  # slice places, rows counted down from the north edge or up from the south
  dict for {role entry} $plan {
    set places {}
    set rows [dict get $entry rows]
    set index 0
    foreach inst [dict get $entry insts] {
      set column [expr {$index / $rows}]
      set row [expr {$index % $rows}]
      set x [expr {[dict get $entry x] + [lindex [dict get $entry offsets] $column]}]
      if {"south" in [dict get $entry edges]} {
        set y [expr {$core_ly + $row * ([dict get $entry height] + $stack_gap)}]
      } else {
        set y [expr {$core_uy - ($row + 1) * [dict get $entry height] - $row * $stack_gap}]
      }
      lappend places [list $inst $x $y [lindex [dict get $entry orientations] $column] $column $row]
      incr index
    }
    dict set plan $role places $places
  }
  return $plan
}
