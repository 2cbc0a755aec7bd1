set block [ord::get_db_block]

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set register [expr {[[$inst getMaster] findMTerm SI] ne "NULL"
                      || [string match $::env(PCA_SPARE_PREFIX)* [$inst getName]]}]
  return [expr {$register && [[$iterm getMTerm] getName] eq "CLK"}]
}

# tree buffers under a clock net whose outputs reach register clock pins
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[is_register_clock $load]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets [$output getNet]
    }
  }
  return [lsort -unique $leaves]
}

# SRAM clock pins on the register tree
# Each SRAM gets a copy of the leaf buffer nearest its clock pin, driven from
# the same net, so that it sees the insertion delay of the registers around it.
# The copy stands halfway between that leaf buffer and the SRAM, because the
# leaf nets' drivers were already slow with their own load. It is one size up
# from the tree's buffer, and even so the whole 41 um to the tracking SRAM gave
# its pin 73 ps of slew at SS.
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set index 0
foreach {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set root [$block findNet $net_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set nearest NULL
  set best 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    $clock_pin connect $root
    utl::warn FLW 942 "$name has no leaf buffer under $net_name and takes the net itself"
    continue
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$name clocked by a copy of [$nearest getName], [expr {$best / 1000.0}] um away"
  incr index
}
# Register clock pins far from an upper-level buffer
# The tree builder leaves a few registers on a buffer above the leaves. One
# such pin 100 um from its driver had 159 ps of slew at TT (run route-3), so
# each pin over 30 um away moves to the nearest leaf buffer under that net.
set far_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![is_register_clock $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $far_limit} {
      continue
    }
    if {$leaves eq ""} {
      set leaves [lsearch -all -inline -not -exact [leaf_buffers $net] $driver]
    }
    set nearest NULL
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq "NULL" || $best >= abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 944 "$moved register clock pins moved from upper-level buffers to a nearby leaf"

global_connect
detailed_placement
estimate_parasitics -placement

# chains by leaf, now that the leaves exist
# repair_design crashed here in dbModITerm::getParent, so the longer scan
# wires are left to the repair after global routing.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# spare flops stay as the tree left them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(PCA_SPARE_PREFIX)* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 945 "$spare_flops spare flops set dont_touch"

# constraints again, now with the tree's latencies behind the port budgets
set ::clock_tree_built 1
read_sdc $::env(PCA_SDC_FILE)
# scan_en is left free in the flow, so that the shift paths into SI get hold
# repair as well. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# estimate SRAMs' hold margin
# The margin sits on the write-data pins alone, as a minimum delay on top of
# the clock's hold uncertainty. On the clock pin it raised the address and
# enable inputs too, whose paths switch on every access. It goes into the
# constraints written for global routing, and the ECO stage and sign-off read
# the constraints afresh without it.
set estimate_macros {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
  if {[string match u_estimate_buffer/* [get_full_name $cell]]} {
    lappend estimate_macros $cell
  }
}
set write_pins {}
set per_macro {}
foreach cell $estimate_macros {
  set pins [get_pins -quiet -of_objects $cell -filter "name =~ wd_in*"]
  lappend write_pins {*}$pins
  lappend per_macro [llength $pins]
}
if {[llength $write_pins] == 0} {
  utl::error FLW 946 "no write-data pins on estimate SRAM macros for the hold margin"
}
utl::info FLW 947 "estimate SRAM hold margin on [llength $write_pins] write-data pins of\
  [llength $estimate_macros] macros ([join [lsort -unique -integer $per_macro] /] per macro)"
set_min_delay $::env(PCA_ESTIMATE_SRAM_HOLD_MARGIN) -to $write_pins

report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
