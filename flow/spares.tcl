set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(PCA_SPARE_PREFIX)
lassign $::env(PCA_SPARE_GRID) columns grid_rows

# island contents, in two rows balanced by width
set cells {}
foreach entry $::env(PCA_SPARE_ISLAND) {
  lassign [split $entry :] type master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "spare master $master_name not found"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $type$index $master]
  }
}
set tie_master [$db findMaster $::env(PCA_SPARE_TIE)]
lappend cells [list tie $tie_master]
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach cell [lsort -decreasing -integer -index 2 [lmap cell $cells {
    list {*}$cell [[lindex $cell 1] getWidth]}]] {
  if {$lower_width <= $upper_width} {
    lappend lower $cell
    incr lower_width [lindex $cell 2]
  } else {
    lappend upper $cell
    incr upper_width [lindex $cell 2]
  }
}
set island_width [expr {max($lower_width, $upper_width)}]

# free stretches of each row, taps and SRAMs cut out
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::stretches [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::stretches [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::taken $y [list [$box xMin] [$box xMax]]
  }
}

proc free_start {y x width} {
  foreach stretch [dict get $::stretches $y] {
    lassign $stretch low high
    if {$x >= $low && $x + $width <= $high} {
      if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            return 0
          }
        }
      }
      return 1
    }
  }
  return 0
}

proc row_orient {y x} {
  foreach stretch [dict get $::stretches $y] {
    lassign $stretch low high orient
    if {$x >= $low && $x < $high} {
      return $orient
    }
  }
}

# Each grid point takes the nearest free spot for the island's two rows, so
# points that fall on an SRAM move to its edge. A point that lands closer than
# half a pitch to an island already placed is dropped.
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set row_ys [lsort -integer [dict keys $::stretches]]
set islands {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set best {}
    foreach y $row_ys {
      if {![dict exists $::stretches [expr {$y + $row_height}]]} {
        continue
      }
      set dy [expr {abs($y + $row_height - $target_y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} {
        continue
      }
      set start [expr {round(($target_x - $island_width / 2.0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
      for {set step 0} {$step * $site_width < $pitch_x} {incr step} {
        set found 0
        foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
          if {[free_start $y $x $island_width] && [free_start [expr {$y + $row_height}] $x $island_width]} {
            set cost [expr {$dy + abs($x + $island_width / 2.0 - $target_x)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
              set best [list $cost $x $y]
            }
            set found 1
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best cost x y
    set centre_x [expr {$x + $island_width / 2.0}]
    set centre_y [expr {$y + $row_height}]
    set near 0
    foreach island $islands {
      if {abs([lindex $island 0] + $island_width / 2.0 - $centre_x) < $pitch_x / 2
          && abs([lindex $island 1] + $row_height - $centre_y) < $pitch_y / 2} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    lappend islands [list $x $y]
    foreach y_taken [list $y [expr {$y + $row_height}]] {
      dict lappend ::taken $y_taken [list $x [expr {$x + $island_width}]]
    }
  }
}

# cells, inputs on the island's tie cell, flops on the ungated clock
# The flops join the tree as ordinary sinks, so that an ECO only rewires their
# D and Q. dont_touch would stop the tree builder on them, so they get it in
# the tree stage.
set clock_net [$block findNet clk]
set count 0
set area 0
foreach island $islands {
  lassign $island island_x island_y
  set name [format "%s%03d" $prefix $count]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  foreach cells_row [list $lower $upper] y [list $island_y [expr {$island_y + $row_height}]] {
    set x $island_x
    foreach cell $cells_row {
      lassign $cell type master width
      set inst [odb::dbInst_create $block $master ${name}_$type]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x $width
      set area [expr {$area + $width * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$type eq "tie"} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }
  incr count
}

# supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
utl::info FLW 951 [format "%d spare islands of %d cells, %.1f um2, %.2f%% of the standard-cell area" \
  $count [llength $cells] [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $cell_area}]]

source [file join [file dirname [info script]] check_placed.tcl]
