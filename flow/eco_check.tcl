source [file join [file dirname [info script]] eco_setup.tcl]
set report [open $::env(REPORTS_DIR)/5_2_eco.txt a]
fconfigure $report -buffering line
source $::env(RESULTS_DIR)/5_2_eco_snapshot.tcl

# This session writes no database, so its extraction may drop the patches.
set spef $::env(RESULTS_DIR)/5_2_eco_after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_timing $spef
figures after
dict for {name entry} $hold_before {
  puts $report [format "hold_after %s %.2f" $name [get_property [get_pins $name] slack_min]]
}

# recovered cells under the floor after the new extraction
set recovered_names {}
foreach name $recovered {
  dict set recovered_names $name 1
}
set under_floor 0
foreach sta_inst [sta::network_leaf_instances] {
  if {![dict exists $recovered_names [[sta::sta_to_db_inst $sta_inst] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects $sta_inst] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" &&
        [get_property $pin slack_max] < 50.0} {
      incr under_floor
      break
    }
  }
}
puts $report "recovered_under_floor_after $under_floor of [llength $recovered]"

# endpoints in the fanout of what the stage changed
# The walk goes from each changed net through combinational cells to the
# endpoints of the comparison. A changed clock net moves the clock of every
# register below it, so their endpoints and the data they launch count as
# touched too, and their clock pins are compared apart.
set endpoints {}
foreach pin [endpoint_pins] {
  if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL"} {
    dict set endpoints $iterm [get_full_name $pin]
  }
}
set nets {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
# A swapped cell changes its own timing checks and the load on its inputs.
foreach name $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set touched {}
set clocked {}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set clocked [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] 1
      foreach other [$inst getITerms] {
        if {[dict exists $endpoints $other]} {
          dict set touched [dict get $endpoints $other] 1
        } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
    continue
  }
  foreach port [$net getBTerms] {
    dict set touched [string map {\\ ""} [$port getName]] 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $endpoints $iterm]} {
      dict set touched [dict get $endpoints $iterm] 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# change of hold away from the changes, and of every clock arrival
set snapshot_after [timing_snapshot]
set end_change 0.0
set end_worst none
set untouched 0
dict for {name slack} [dict get $snapshot_before end] {
  if {[dict exists $touched $name] || ![dict exists $snapshot_after end $name]} {
    continue
  }
  set after [dict get $snapshot_after end $name]
  if {abs($slack) > 1e6 || abs($after) > 1e6} {
    continue
  }
  incr untouched
  set change [expr {abs($after - $slack)}]
  if {$change > $end_change} {
    set end_change $change
    set end_worst $name
  }
}
set clock_change {under 0.0 away 0.0}
set clock_count {under 0 away 0}
dict for {name arrivals} [dict get $snapshot_before clock] {
  if {![dict exists $snapshot_after clock $name]} {
    continue
  }
  set side [expr {[dict exists $clocked [string map {\\ ""} $name]] ? "under" : "away"}]
  dict incr clock_count $side
  foreach old $arrivals new [dict get $snapshot_after clock $name] {
    if {abs($old) > 1e6 || abs($new) > 1e6} {
      continue
    }
    set change [expr {abs($new - $old)}]
    if {$change > [dict get $clock_change $side]} {
      dict set clock_change $side $change
      dict set clock_change ${side}_pin $name
    }
  }
}
puts $report [format "untouched_endpoints %d of %d largest_hold_change_ps %.3f at %s" \
  $untouched [dict size [dict get $snapshot_before end]] $end_change $end_worst]
foreach {side label} {away clock_pins under clock_pins_under_changes} {
  puts $report [format "%s %d largest_arrival_change_ps %.3f at %s" $label [dict get $clock_count $side] \
    [dict get $clock_change $side] [expr {[dict exists $clock_change ${side}_pin] ? [dict get $clock_change ${side}_pin] : "none"}]]
}

# what is left
set hold_misses [hold_ends 5.0]
dict for {name entry} $hold_misses {
  puts $report [format "hold_miss %s %s %.2f" $name {*}[lrange $entry 0 1]]
}
set slew_left [slew_misses 60.0]
foreach miss $slew_left {
  puts $report [format "slew_miss %s %.2f" {*}[lrange $miss 0 1]]
}
puts $report "slvt_after [slvt_share]"

# mode func as signed off
set_case_analysis 0 [get_ports scan_en]
figures func
close $report
if {[dict size $hold_misses] || [llength $slew_left]} {
  utl::warn FLW 962 "[dict size $hold_misses] hold endpoints under 5 ps and [llength $slew_left] clock pins over 60 ps remain"
}
