source [file join [file dirname [info script]] eco_setup.tcl]
set report [open $::env(REPORTS_DIR)/5_2_eco.txt w]
fconfigure $report -buffering line

# targets in ps
# Threshold swaps move no wire, so what they reach is what the routed database
# keeps, and 2 ps cover the difference to sign-off's extraction. Delay cells
# get 5 ps more, since their own wires are estimated until they are routed.
# Leaves are split at 55 ps, 5 ps inside the specification's 60 ps at TT.
set hold_target 5.0
set hold_swap 7.0
set hold_repair 10.0
set setup_floor 50.0
set slew_target 55.0
set delay_cell BUFx2_ASAP7_75t_R

# master and nets of every cell, to find what a repair changed
proc signatures {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
    dict set found [$inst getName] [list [[$inst getMaster] getName] $nets]
  }
  return $found
}

# first loads of a cell's output, for the change list
proc loads_of {name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        lappend loads [$port getName]
      }
    }
  }
  if {[llength $loads] > 3} {
    set loads [lreplace $loads 3 end "[expr {[llength $loads] - 3}] more"]
  }
  return [join $loads ", "]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf whose wire makes the slew gives its far half of the sinks to a copy
# of itself, placed among them and driven from the same net. Upsizing the
# driver alone took the worst pin of release-1 only from 62.5 to 60.3 ps.
proc split_leaf {net index} {
  set driver [driver_of $net]
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  set sinks {}
  foreach iterm [$net getITerms] {
    # spare flops are dont_touch and stay on the leaf
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set middle [lindex $sinks $half $axis]
  set far [expr {[lindex [list $leaf_x $leaf_y] $axis] <= $middle ?
                 [lrange $sinks $half end] : [lrange $sinks 0 [expr {$half - 1}]]}]

  set copy [odb::dbInst_create [ord::get_db_block] [$leaf getMaster] eco_clock_split_$index]
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set copy_net [odb::dbNet_create [ord::get_db_block] eco_clock_split_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts $::report "split [$leaf getName] [[$leaf getMaster] getName] sinks [llength $sinks] -> [expr {[llength $sinks] - [llength $far]}] + [llength $far] on [$copy getName]"
}

# a delay cell ahead of one endpoint, beside it
proc delay_endpoint {pin index} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
    puts $::report "no delay cell at port [get_full_name $pin]"
    return
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::delay_cell] 0] -net [get_nets -of_objects $pin] \
    -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}

# threshold flavours of one cell, slowest last
# In the platform's LEFs the R, L and SL variants of a cell have the same size
# and pin shapes, so a swap between them keeps every wire.
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] match base flavour]} {
    return NULL
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth] ||
      [$slower getHeight] != [$master getHeight]} {
    return NULL
  }
  return $slower
}

# cells on the worst hold path to a pin that drive data, launching flop included
proc path_cells {pin} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend cells [list [$iterm getInst] [get_full_name [get_property $point pin]]]
    }
  }
  return $cells
}

# Cells on a failing path move to a slower threshold, one step at a time, while
# setup at every corner through the cell stays above the floor.
proc swap_thresholds {ends} {
  set swaps 0
  set refused {}
  dict for {name entry} $ends {
    set pin [lindex $entry 2]
    while {[get_property $pin slack_min] < $::hold_swap} {
      set candidates {}
      foreach cell [path_cells $pin] {
        lassign $cell inst output
        if {[dict exists $refused [$inst getName]] || [slower_master [$inst getMaster]] eq "NULL"} {
          continue
        }
        lappend candidates [list $inst $output [get_property [get_pins $output] slack_max]]
      }
      if {![llength $candidates]} {
        break
      }
      lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] inst output
      set master [$inst getMaster]
      $inst swapMaster [slower_master $master]
      if {[get_property [get_pins $output] slack_max] < $::setup_floor} {
        $inst swapMaster $master
        dict set refused [$inst getName] 1
        continue
      }
      incr swaps
    }
  }
  return $swaps
}

# Power recovery moves cells to a slower threshold wherever setup at SS stays
# at or above the floor, with 3 ps kept for the difference to sign-off's
# extraction. A cell is tried only with 20 ps above the floor, and cells are
# changed a batch at a time, so that a batch that pushes a shared path under
# the floor is undone cell by cell. A swap is undone too where any pin of the
# cell's output nets goes over 280 ps of slew, 40 ps inside the 320 ps limit
# at SS: in run release-8, flops moved from L to R with fanouts of 4 to 21
# left 45 pins at up to 352.8 ps.
# Threshold swaps keep every wire, so no net is routed again. Downsizing was
# dropped after release-8: the narrower cells' nets had to be routed again,
# which took setup at SS from 53.0 to 36.4 ps, under the floor.
set recovery_floor 50.0
set recovery_guard 3.0
set recovery_headroom 20.0
set recovery_batch 500
set recovery_slew_limit 280.0

# recoverable cells with the names of their signal pins and of every pin on
# their output nets
proc recovery_cells {} {
  set cells {}
  foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [string match $::env(PCA_SPARE_PREFIX)* [$inst getName]] ||
        [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set signals {}
    set outputs {}
    set clock_driver 0
    foreach pin [get_pins -of_objects $sta_inst] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set type [[$iterm getNet] getSigType]
      if {[$iterm isOutputSignal]} {
        if {$type eq "CLOCK"} {
          set clock_driver 1
        }
        foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
          lappend outputs [get_full_name $net_pin]
        }
      }
      if {$type eq "SIGNAL"} {
        lappend signals [get_full_name $pin]
      }
    }
    if {!$clock_driver && [llength $outputs] && [llength $signals]} {
      lappend cells [list $inst $signals $outputs]
    }
  }
  return $cells
}

# worst setup slack over a cell's signal pins, so that a flop's own checks count
proc pins_slack {names} {
  set worst 1e30
  foreach pin [get_pins $names] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc pins_slew {names} {
  set worst 0.0
  foreach pin [get_pins $names] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# One threshold step over all cells with room for it, a batch at a time.
# Returns the names of the cells kept changed.
proc recover_step {} {
  set candidates {}
  foreach cell [recovery_cells] {
    lassign $cell inst signals outputs
    set next [slower_master [$inst getMaster]]
    if {$next eq "NULL"} {
      continue
    }
    set slack [pins_slack $signals]
    if {$slack >= $::recovery_floor + $::recovery_headroom} {
      lappend candidates [list $inst $slack $next $signals $outputs]
    }
  }
  set kept {}
  set candidates [lsort -real -decreasing -index 1 $candidates]
  for {set start 0} {$start < [llength $candidates]} {incr start $::recovery_batch} {
    set changed {}
    foreach entry [lrange $candidates $start [expr {$start + $::recovery_batch - 1}]] {
      lassign $entry inst slack next signals outputs
      lappend changed [list $inst [$inst getMaster] $signals $outputs]
      $inst swapMaster $next
    }
    while {1} {
      set undo {}
      set keep {}
      foreach entry $changed {
        lassign $entry inst old signals outputs
        if {[pins_slack $signals] < $::recovery_floor + $::recovery_guard ||
            [pins_slew $outputs] > $::recovery_slew_limit} {
          lappend undo $entry
        } else {
          lappend keep $entry
        }
      }
      if {![llength $undo]} {
        break
      }
      foreach entry $undo {
        lassign $entry inst old
        $inst swapMaster $old
      }
      set changed $keep
    }
    foreach entry $changed {
      lappend kept [[lindex $entry 0] getName]
    }
  }
  set ::recovery_pins [dict merge $::recovery_pins [dict create {*}[concat {*}[lmap entry $candidates {list [[lindex $entry 0] getName] [lindex $entry 3]}]]]]
  return $kept
}

# setup slack at SS by bucket, in ps
proc setup_buckets {} {
  set edges {0 25 50 75 100 150 200 300}
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 1e6 -scenes slow] {
    set slack [get_property $path slack]
    set index 0
    foreach edge $edges {
      if {$slack < $edge} {
        break
      }
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set labels [list "<0"]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend labels "$low-$high"
  }
  lappend labels ">=[lindex $edges end]"
  return [join [lmap label $labels count $counts {expr {"$label:$count"}}] " "]
}

# recovered cells whose worst setup slack at SS is under the floor
set recovery_pins {}
proc under_floor {names} {
  set count 0
  foreach name $names {
    if {[pins_slack [dict get $::recovery_pins $name]] < $::recovery_floor} {
      incr count
    }
  }
  return $count
}

# Only the changed nets are routed again, and every other net keeps its wires.
# Markers that the router cannot clear against kept wires free the signal nets
# that they touch, which are then routed again with the changed nets. Against
# kept wires the markers stop falling after the second iteration (104 from the
# second to the fifth in run eco-2), so each pass ends after eight.
proc route_changes {changed added} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set nets {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  puts $::report "changed_nets [dict size $nets]"

  # After the first pass only the nets of the remaining markers are routed
  # again, and the other changed nets keep their new wires. Routing all 909
  # nets of trial-1's resized cells again took 25 minutes a pass.
  set drc_file $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  set ::local_guides 0
  set route $nets
  for {set pass 1} {$pass <= 4} {incr pass} {
    foreach net [$block getNets] {
      if {[dict exists $route [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      } else {
        $net clearGuides
      }
    }
    set_nets_to_route [dict keys $route]
    global_route -verbose
    file delete $drc_file

    # A net whose pins share one routing cell gets no guide from the global
    # router in this mode, and the detailed router then leaves it unrouted, so
    # it gets a guide over its pins on M1 to M3.
    set tech [[ord::get_db] getTech]
    dict for {name net} $route {
      if {[llength [$net getGuides]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} {
        continue
      }
      set step 570
      set box [odb::Rect]
      $box init [expr {[tcl::mathfunc::min {*}$xs] / $step * $step - $step}] \
        [expr {[tcl::mathfunc::min {*}$ys] / $step * $step - $step}] \
        [expr {([tcl::mathfunc::max {*}$xs] / $step + 2) * $step}] \
        [expr {([tcl::mathfunc::max {*}$ys] / $step + 2) * $step}]
      foreach layer {M1 M2 M3} {
        set tech_layer [$tech findLayer $layer]
        odb::dbGuide_create $net $tech_layer $tech_layer $box 0
      }
      incr ::local_guides
    }
    detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter 8 -verbose 1

    set freed {}
    set next {}
    set markers 0
    set kept_markers 0
    if {[file exists $drc_file]} {
      set text [read [set channel [open $drc_file]]]
      close $channel
      # Markers among kept wires alone, such as the clock nets' against the
      # rails (104 on release-2's routed database, run eco-2), are the
      # router's view of wires that it may not move, and are counted apart.
      foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        set names [lmap {unused name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
        if {![llength [lmap name $names {expr {[dict exists $nets $name] ? $name : [continue]}}]]} {
          incr kept_markers
          continue
        }
        incr markers
        foreach name $names {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            continue
          }
          if {[dict exists $nets [$net getName]]} {
            dict set next [$net getName] $net
          } elseif {[$net getSigType] eq "SIGNAL"} {
            dict set freed [$net getName] $net
            dict set next [$net getName] $net
          }
        }
      }
    }
    puts $::report "route pass $pass nets [dict size $route] local_guides $::local_guides markers $markers kept_markers $kept_markers freed [dict size $freed]"
    if {!$markers || ![dict size $next]} {
      break
    }
    set nets [dict merge $nets $freed]
    set route $next
  }
  if {$markers} {
    utl::warn FLW 964 "$markers routing markers remain after the ECO"
  }
  if {![design_is_routed]} {
    utl::error FLW 961 "nets left unrouted after the ECO"
  }
  if {[check_antennas]} {
    utl::warn FLW 965 "antenna violations on the rerouted nets"
  }
  puts $::report "rerouted_nets [dict size $nets]"
  set ::changed_nets [dict values $nets]

}

set changed_nets {}
read_timing $::env(RESULTS_DIR)/5_2_eco_before.spef
figures before
puts $report "slvt_before [slvt_share]"
set before [signatures]
set snapshot [open $::env(RESULTS_DIR)/5_2_eco_snapshot.tcl w]
puts $snapshot [list set snapshot_before [timing_snapshot]]

# clock leaves
set split_nets {}
foreach miss [slew_misses $slew_target] {
  lassign $miss name slew pin
  puts $report [format "slew %s %.2f" $name $slew]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $split_nets $net] < 0} {
    lappend split_nets $net
  }
}
set split_index 0
foreach net $split_nets {
  split_leaf $net [incr split_index]
}

# power recovery, ahead of the hold repair
puts $report "setup_buckets_before [setup_buckets]"
set recovery_start [clock seconds]
set recovered [lsort -unique [concat [recover_step] [recover_step]]]
set kinds {}
dict for {name entry} [signatures] {
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
    set old [lindex [dict get $before $name] 0]
    set new [lindex $entry 0]
    dict incr kinds "threshold [regsub {.*_ASAP7_75t_} $old ""]->[regsub {.*_ASAP7_75t_} $new ""]"
  }
}
puts $report "recovered_cells [llength $recovered] seconds [expr {[clock seconds] - $recovery_start}]"
dict for {kind count} $kinds {
  puts $report "recovered $kind $count"
}
puts $report "recovered_under_floor [under_floor $recovered]"
puts $report "slvt_after_recovery [slvt_share]"
puts $report "setup_buckets_after [setup_buckets]"
figures recovered

# hold by threshold swaps
set hold_before [hold_ends $hold_target]
set classes {}
dict for {name entry} $hold_before {
  puts $report [format "hold %s %s %.2f" $name {*}[lrange $entry 0 1]]
  set pin [lindex $entry 2]
  if {[get_property $pin is_port]} {
    dict incr classes port
  } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
    dict incr classes sram
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    dict incr classes scan
  } else {
    dict incr classes functional
  }
}
puts $report "hold_classes $classes"
puts $report "swapped_cells [swap_thresholds $hold_before]"
puts $report "slvt_after_swaps [slvt_share]"

# hold by delay cells
# Each endpoint that the swaps leave under the target gets delay cells beside
# it, one a pass, until it reaches the repair figure.
set hold_index 0
set delayed [hold_ends $hold_target]
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name entry} $delayed {
    set pin [lindex $entry 2]
    if {[get_property $pin slack_min] < $hold_repair &&
        [get_property $pin slack_max] > $setup_floor + 20} {
      delay_endpoint $pin [incr hold_index]
    }
  }
}
puts $report "delay_cells $hold_index"
dict for {name entry} $hold_before {
  puts $report [format "hold_estimate %s %.2f" $name [get_property [lindex $entry 2] slack_min]]
}

# changes
# Added cells bring all their nets, and reconnected cells the nets on the pins
# that changed, the net that a pin left included.
set added {}
set reconnected 0
set swapped {}
set changed {}
dict for {name entry} [signatures] {
  lassign $entry master nets
  if {![dict exists $before $name]} {
    lappend added $name
    foreach net $nets {
      dict set changed $net 1
    }
    puts $report "added $name $master to [loads_of $name]"
    continue
  }
  lassign [dict get $before $name] old_master old_nets
  if {$old_nets ne $nets} {
    incr reconnected
    foreach old $old_nets net $nets {
      if {$old ne $net} {
        dict set changed $old 1
        dict set changed $net 1
      }
    }
    puts $report "reconnected $name"
  }
  if {[regsub {_ASAP7_75t_.*} $old_master ""] ne [regsub {_ASAP7_75t_.*} $master ""]} {
    utl::error FLW 966 "$name was resized from $old_master to $master; the stage changes thresholds only"
  }
  if {$old_master ne $master} {
    lappend swapped $name
    puts $report "swapped $name $old_master -> $master"
  }
}
dict unset changed ""
puts $report "changed_cells added [llength $added] reconnected $reconnected swapped [llength $swapped]"
if {[dict size $changed]} {
  route_changes [dict keys $changed] $added
}

# This session read no extraction of its own, so the wires keep the router's
# patches. Without changes the input stands as it is.
if {[dict size $changed] || [llength $swapped]} {
  write_db $::env(RESULTS_DIR)/5_2_eco.odb
} else {
  file copy -force $::env(RESULTS_DIR)/$::env(PCA_ECO_DATABASE) $::env(RESULTS_DIR)/5_2_eco.odb
}
puts $snapshot [list set changed_nets [lmap net $changed_nets {$net getName}]]
puts $snapshot [list set swapped $swapped]
puts $snapshot [list set recovered $recovered]
puts $snapshot [list set hold_before [dict map {name entry} $hold_before {lrange $entry 0 1}]]
close $snapshot
close $report
