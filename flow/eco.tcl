source $::env(SCRIPTS_DIR)/load.tcl

# corners of sign-off
define_corners slow typical fast
foreach {corner files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                          fast $::env(BC_NLDM_LIB_FILES)] {
  foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(PCA_ECO_INPUT)
# the flow's barred cells, HB delay cells among them
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/5_2_eco.txt w]
fconfigure $report -buffering line

# targets in ps
# Hold is repaired to 12 ps so that the 5 ps of the target survive the new
# routing: repaired to 8 ps, the worst endpoint came out at 3.8 ps (run
# release-2). Leaves are split at 55 ps, 5 ps inside the specification's
# 60 ps at TT.
set hold_target 5.0
set hold_repair 12.0
set setup_floor 50.0
set slew_target 55.0
set delay_cell BUFx2_ASAP7_75t_R

# One round of changes only. After detailed routing in the same session, the
# next repair crashed in the global router's callback on a reconnected net
# (Signal 11 in GlobalRouter::addDirtyNet, run release-2), so what the round
# leaves is reported and not repaired.
set max_rounds 1

# Parasitics are extracted from the routed wires, as at sign-off, and read
# before the constraints, whose port budgets count from the clock arrivals.
# scan_en is left free, as in the flow's repairs, so that the shift paths are
# repaired in the same session.
proc extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PCA_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

proc figures {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 2]
    puts $::report "$label $corner setup_wns_ps $setup hold_wns_ps $hold"
  }
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# register, SRAM and clock-gate clock pins at TT over the limit
proc slew_misses {limit} {
  set pins [concat [all_registers -clock_pins] \
              [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                 -filter "direction == input && name == CLK"]]
  set misses {}
  foreach pin $pins {
    set slew [pin_slew $pin typical]
    if {$slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew $pin]
    }
  }
  return $misses
}

# worst hold slack under the limit at each endpoint, over the corners
proc hold_ends {limit} {
  set ends {}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
                    -endpoint_path_count 1 -scenes $corner] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $corner $slack $pin]
      }
    }
  }
  return $ends
}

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
    if {[$iterm isInputSignal]} {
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

# The changed nets get new guides from the global router, and every other
# net keeps the guides that it was routed with. The detailed router then
# routes the whole block again from those guides, since with the old wires in
# place it routed every net a second time over them (772,691 violations at
# 30% of its first pass), and with only the changed nets' guides it could not
# move the fixed wires around them (252 violations after the first pass and
# 186 after the second, on release-1's database).
proc route_changes {touched} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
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
  dict for {name unused} $touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    grt::add_net_to_route $net
  }
  puts $::report "rerouted_nets [dict size $nets]"
  global_route -verbose
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
    incr antenna_rounds
  }
  if {![design_is_routed]} {
    utl::error FLW 961 "nets left unrouted after the ECO"
  }

  # extract_parasitics drops the router's patches from the wires, so the
  # database is written before the next extraction
  write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set ::routed 1
}

set routed 0
extract 5_2_eco_before
figures before
set split_index 0
set hold_index 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set before [signatures]

  # clock leaves
  set split_nets {}
  foreach miss [slew_misses $slew_target] {
    lassign $miss name slew pin
    puts $report [format "round %d slew %s %.2f" $round $name $slew]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $split_nets $net] < 0} {
      lappend split_nets $net
    }
  }
  foreach net $split_nets {
    split_leaf $net [incr split_index]
  }

  # hold
  # The repair adds delay on the data side only and keeps setup at SS above
  # its floor. What it leaves gets a delay cell at the endpoint.
  set hold_before [hold_ends $hold_target]
  dict for {name entry} $hold_before {
    puts $report [format "round %d hold %s %s %.2f" $round $name {*}[lrange $entry 0 1]]
  }
  if {[dict size $hold_before]} {
    repair_timing -hold -hold_margin $hold_repair -setup_margin $setup_floor -verbose
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set left [hold_ends $hold_repair]
    if {![dict size $left]} {
      break
    }
    dict for {name entry} $left {
      set pin [lindex $entry 2]
      if {[get_property $pin slack_max] > $setup_floor + 20} {
        delay_endpoint $pin [incr hold_index]
      }
    }
  }

  # changes
  set touched {}
  dict for {name entry} [signatures] {
    if {![dict exists $before $name]} {
      dict set touched $name 1
      puts $report "round $round added $name [lindex $entry 0] to [loads_of $name]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
      dict set touched $name 1
      puts $report "round $round resized $name [lindex [dict get $before $name] 0] -> [lindex $entry 0] to [loads_of $name]"
    } elseif {[dict get $before $name] ne $entry} {
      dict set touched $name 1
      puts $report "round $round reconnected $name"
    }
  }
  puts $report "round $round touched_cells [dict size $touched]"
  if {![dict size $touched]} {
    break
  }
  route_changes $touched

  # results on the new wires
  extract 5_2_eco_round$round
  figures "round$round"
  dict for {name entry} $hold_before {
    puts $report [format "round %d hold_after %s %.2f" $round $name \
      [get_property [lindex $entry 2] slack_min]]
  }
  foreach miss [slew_misses $slew_target] {
    puts $report [format "round %d slew_after %s %.2f" $round {*}[lrange $miss 0 1]]
  }
}

figures after
set hold_misses [hold_ends $hold_target]
dict for {name entry} $hold_misses {
  puts $report [format "hold_miss %s %s %.2f" $name {*}[lrange $entry 0 1]]
}
set slew_left [slew_misses 60.0]
foreach miss $slew_left {
  puts $report [format "slew_miss %s %.2f" {*}[lrange $miss 0 1]]
}

# mode func as signed off
set_case_analysis 0 [get_ports scan_en]
figures func
close $report

# Without changes the input stands, since the extraction above took the
# patches off this session's wires.
if {!$routed} {
  file copy -force $::env(RESULTS_DIR)/$::env(PCA_ECO_INPUT) $::env(RESULTS_DIR)/5_2_eco.odb
}
if {[dict size $hold_misses] || [llength $slew_left]} {
  utl::warn FLW 962 "[dict size $hold_misses] hold endpoints under $hold_target ps and [llength $slew_left] clock pins over 60 ps remain"
}
