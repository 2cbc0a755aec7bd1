# Chains were stitched by location before the tree existed, so about a third
# of their links joined flops on different leaf buffers, where the skew
# between branches made the shift paths miss hold. Each chain keeps its flops
# and ports and is stitched again one leaf after the other.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan input behind a net, through the buffers that repair put on the chain
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc leaf_driver {inst} {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

set block [ord::get_db_block]
set chain_count 9
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  set order {}
  set load [scan_load $in_net]
  while {[$load getInst] ne $out_buffer} {
    lappend order [$load getInst]
    set load [scan_load [[[$load getInst] findITerm QN] getNet]]
  }
  dict set chains $chain $order
}

# A synchronizer's first stage stays just ahead of its own second stage.
set units {}
dict for {chain order} $chains {
  set chain_units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {[regexp {(^|/)u_[^/]*sync[^/]*/first_stage} [$inst getName]]} {
      lappend chain_units [list $index $inst [lindex $order [incr index]]]
    } else {
      lappend chain_units [list $index $inst]
    }
  }
  dict set units $chain $chain_units
}

# leaves in the order that the chain first met them on the average
set links_before 0
set links_after 0
dict for {chain chain_units} $units {
  set groups {}
  foreach unit $chain_units {
    dict lappend groups [leaf_driver [lindex $unit 1]] $unit
  }
  set keys {}
  dict for {leaf members} $groups {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 0]
    }
    lappend keys [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  # The flops next to the scan ports keep the chain's ends, so that the port
  # wires stay short. With the first flop 100 um from scan_in, the routed
  # wire took hold at the port 15 ps down, to -0.5 ps (run route-3).
  set first_unit [lindex $chain_units 0]
  set last_unit [lindex $chain_units end]
  set order {}
  foreach key [lsort -real -index 0 $keys] {
    foreach unit [dict get $groups [lindex $key 1]] {
      if {$unit ne $first_unit && $unit ne $last_unit} {
        lappend order {*}[lrange $unit 1 end]
      }
    }
  }
  set order [concat [lrange $first_unit 1 end] $order]
  if {$last_unit ne $first_unit} {
    lappend order {*}[lrange $last_unit 1 end]
  }

  set previous_leaf ""
  foreach inst [dict get $chains $chain] {
    set leaf [leaf_driver $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
  }
  set previous_leaf ""
  foreach inst $order {
    set leaf [leaf_driver $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_after
    }
    set previous_leaf $leaf
  }
  dict set chains $chain $order
}

# stitch again; buffers left without loads go
set orphans {}
dict for {chain order} $chains {
  set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst [concat $order [list [$block findInst scan_out_buffer_$chain]]] {
    set input [$inst findITerm [expr {[string match scan_out_buffer_* [$inst getName]] ? "A" : "SI"}]]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      lappend orphans $old
    }
    if {[$inst findITerm QN] ne "NULL"} {
      set previous [[$inst findITerm QN] getNet]
    }
  }
}
# Repair buffers sit inside the netlist's modules, so the resizer removes
# them. Deleting them in odb left hierarchy terms behind, and repair_design
# then crashed on them.
set orphan_buffers {}
while {[llength $orphans]} {
  set orphans [lassign $orphans net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  lappend orphan_buffers [$buffer getName]
  lappend orphans [[$buffer findITerm A] getNet]
}
set removed [llength $orphan_buffers]
if {$removed > 0} {
  estimate_parasitics -placement
  remove_buffers {*}[lmap name $orphan_buffers {get_cells [string map {\\ {}} $name]}]
}
utl::info FLW 952 "scan chains stitched by leaf: $links_before links between leaves before, $links_after after, $removed buffers removed"

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance clock"
puts $chain_file "# Written after the clock tree, which stitched each chain again by leaf."
puts $chain_file "# Instances are named as in the flat netlist, without the escape."
puts $chain_file "# Every flop shifts in the inverse of the one before it, because SI is fed"
puts $chain_file "# from QN. The flop at position p (0 next to scan_in) holds b xor (p mod 2)"
puts $chain_file "# for a bit b applied at scan_in, and after n shift clocks scan_out shows"
puts $chain_file "# the bit applied before the first of them xor (n mod 2), n the chain length."
dict for {chain order} $chains {
  set clock [expr {$chain == 8 ? "hclk" : "clk"}]
  puts $chain_file "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $clock, [llength $order] flops"
  set position 0
  foreach inst $order {
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }
}
close $chain_file
