source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
      }] ""]
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$output getNet]
}

# flop that a synchronizer first stage feeds, through inverters and the
# buffers that placement repair may put between the stages
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[[$load getMaster] getName] in $::through_masters} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# up a band of rows, across it, and back the other way in the next band
proc serpentine {flops upward} {
  set band [expr {8 * $::row_height}]
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap flop $row {lindex $flop 2}]
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain leaves the edge of its scan ports in its west half and comes back
# in its east half, so both ends lie next to the ports.
proc chain_order {flops edge} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set upward [expr {$edge eq "south"}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $upward] \
            [serpentine [lrange $flops $half end] [expr {!$upward}]]]
}

# edge of a port, from the first pattern in PCA_PIN_EDGES that matches it
proc planned_edge {port} {
  foreach entry $::env(PCA_PIN_EDGES) {
    lassign [split $entry :] pattern edge
    if {[string match $pattern $port]} {
      return $edge
    }
  }
  return ""
}

# scan flops by clock
set through_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
      lappend through_masters [$master getName]
    }
  }
}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    utl::error FLW 931 "[$inst getName] is clocked by neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# edge of each chain's ports
set edges {}
for {set chain 0} {$chain < 9} {incr chain} {
  set edge [planned_edge "scan_in\[$chain\]"]
  if {$edge ni {south north} || [planned_edge "scan_out\[$chain\]"] ne $edge} {
    utl::error FLW 937 "scan_in\[$chain\] and scan_out\[$chain\] are not planned on one edge, south or north"
  }
  dict set edges $chain $edge
}

# eight chains on clk in strips of equal count from west to east, one on hclk
set clk_flops [lsort -integer -index 0 [dict get $domains clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  dict set chains $chain [chain_order [lrange $clk_flops $first $last] [dict get $edges $chain]]
  dict set clocks $chain clk
}
dict set chains 8 [chain_order [dict get $domains hclk] [dict get $edges 8]]
dict set clocks 8 hclk

# A chain must not end on a synchronizer first stage, so each one is followed
# by its own second stage.
set sync_stages {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)u_[^/]*sync[^/]*/first_stage} [$inst getName]]} {
    continue
  }
  set second [next_stage $inst]
  if {$second eq "NULL"} {
    utl::error FLW 932 "no second stage found after [$inst getName]"
  }
  dict for {chain order} $chains {
    set index [lsearch -exact $order $second]
    if {$index >= 0} {
      dict set chains $chain [lreplace $order $index $index]
    }
  }
  dict for {chain order} $chains {
    set index [lsearch -exact $order $inst]
    if {$index >= 0} {
      dict set chains $chain [linsert $order [expr {$index + 1}] $second]
    }
  }
  lappend sync_stages $inst $second
}

# A pair at either end of a chain moves inwards past the nearest plain flop,
# which takes its place next to the scan port. A second stage sits near its
# own loads, which can be far from the port.
dict for {chain order} $chains {
  set head 0
  while {[lindex $order $head] in $sync_stages} {
    incr head
  }
  set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  set tail [expr {[llength $order] - 1}]
  while {[lindex $order $tail] in $sync_stages} {
    incr tail -1
  }
  dict set chains $chain [linsert [lreplace $order $tail $tail] end [lindex $order $tail]]
}

# scan pins beside the chain ends
# Each scan_in and scan_out moves to the free M5 track nearest its end flop.
# The pin placer had packed them at the west end of their edge, since the
# ports had no loads then, and the port wires of the east chains moved hold by
# up to 24 ps from the tree to routing (run release-1).
set dbu [$block getDbUnitsPerMicron]
set pin_layer [[ord::get_db_tech] findLayer M5]
set track_xs [[$block findTrackGrid $pin_layer] getGridX]
set pin_width 0.024
set pin_depth 0.084
set clock_gap 4
set pin_gap 3

# tracks in use on each edge, with the spacing each needs in tracks
set die [$block getDieArea]
set taken {south {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[} $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      continue
    }
    set index [lsearch -exact -integer $track_xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$index < 0} {
      utl::error FLW 935 "$name is off the M5 tracks"
    }
    dict lappend taken $edge [list $index [expr {$name in {clk rst_n} ? $clock_gap : $pin_gap}]]
  }
}

proc edges_reached {box} {
  set core [[ord::get_db_block] getCoreArea]
  set edges {}
  if {[$box yMin] < [$core yMin] + $::row_height} {
    lappend edges south
  }
  if {[$box yMax] > [$core yMax] - $::row_height} {
    lappend edges north
  }
  return $edges
}

# Beside an SRAM on the edge the port buffer would have no row, so the pin goes
# next to it, although the SRAM obstructs only M1 to M4. Beside an M5 strap the
# pin's track ends 2 um into the die, so those tracks are skipped as well.
set core [$block getCoreArea]
set blocked {south {} north {}}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach edge [edges_reached $box] {
      dict lappend blocked $edge [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
}
set track_pitch [$pin_layer getPitchX]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        foreach edge [edges_reached $box] {
          dict lappend blocked $edge [list [expr {[$box xMin] - $track_pitch}] [expr {[$box xMax] + $track_pitch}]]
        }
      }
    }
  }
}

proc track_free {edge index} {
  if {$index < 0 || $index >= [llength $::track_xs]} {
    return 0
  }
  foreach entry [dict get $::taken $edge] {
    lassign $entry used gap
    if {abs($index - $used) < $gap} {
      return 0
    }
  }
  set x [lindex $::track_xs $index]
  foreach span [dict get $::blocked $edge] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

set pin_ys [dict create south [expr {[$die yMin] / double($dbu) + $pin_depth / 2}] \
  north [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]]
dict for {chain order} $chains {
  set edge [dict get $edges $chain]
  foreach {port inst terminal} [list "scan_in\[$chain\]" [lindex $order 0] SI \
                                     "scan_out\[$chain\]" [lindex $order end] QN] {
    set box [[$inst findITerm $terminal] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set wanted [lsearch -bisect -integer -sorted $track_xs $x]
    if {$x - [lindex $track_xs $wanted] > [lindex $track_xs $wanted+1] - $x} {
      incr wanted
    }
    set index -1
    for {set step 0} {$index < 0 && $step < [llength $track_xs]} {incr step} {
      foreach candidate [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
        if {[track_free $edge $candidate]} {
          set index $candidate
          break
        }
      }
    }
    if {$index < 0} {
      utl::error FLW 936 "no free M5 track for $port"
    }
    dict lappend taken $edge [list $index $pin_gap]
    place_pin -pin_name $port -layer M5 -pin_size [list $pin_width $pin_depth] \
      -location [list [expr {[lindex $track_xs $index] / double($dbu)}] [dict get $pin_ys $edge]]
  }
}

# stitch, with a buffer at each scan port
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_input buffer_output
set buffer_master [$db findMaster $buffer_cell]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance clock"
puts $chain_file "# Instances are named as in the flat netlist, without the escape."
puts $chain_file "# Every flop shifts in the inverse of the one before it, because SI is fed"
puts $chain_file "# from QN. The flop at position p (0 next to scan_in) holds b xor (p mod 2)"
puts $chain_file "# for a bit b applied at scan_in, and after n shift clocks scan_out shows"
puts $chain_file "# the bit applied before the first of them xor (n mod 2), n the chain length."
dict for {chain order} $chains {
  set buffer_y [expr {[dict get $edges $chain] eq "south" ? [$core yMin] : [$core yMax] - [$buffer_master getHeight]}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm $buffer_input] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm $buffer_output] connect $previous
  set pin [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [$pin xMin] $buffer_y
  $in_buffer setPlacementStatus PLACED

  puts $chain_file "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [dict get $clocks $chain], [llength $order] flops"
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] [dict get $clocks $chain]"
    incr position
  }

  # the port was tied low until now
  set tie_net [$out_port getNet]
  $out_port disconnect
  foreach iterm [$tie_net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 933 "scan_out\[$chain\] also reaches [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm $buffer_input] connect $previous
  [$out_buffer findITerm $buffer_output] connect $out_net
  set pin [[lindex [$out_port getBPins] 0] getBBox]
  $out_buffer setLocation [$pin xMin] $buffer_y
  $out_buffer setPlacementStatus PLACED

  utl::info FLW 934 "scan chain $chain on [dict get $clocks $chain]: [llength $order] flops"
}
close $chain_file

# scan_en reaches every flop and clock gate. Placement left it unbuffered,
# since the functional constraints hold it at 0, and buffering it after global
# routing reroutes the whole net for each buffer.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# legalize the new buffers
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_6_scan.odb
