set signoff $::env(PCA_POWER_SIGNOFF)
set out $::env(PCA_POWER_OUT)

# inputs of sign-off's own power session
namespace eval ::so {}
set channel [open $signoff/power/power.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    error "power.tcl sets no ::so::$name"
  }
}

# The session repeats power.tcl up to the activity, so that every instance
# gets exactly sign-off's power before anything is changed.
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $signoff/power
source ports.sdc
source $::so::annotate
cd $out

set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc activity_of {name} {
  set key [string map {\\ {} / .} $name]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return {- -}
}

proc pin_capacitance {master pin} {
  if {![dict exists $::pin_caps $master $pin]} {
    set found [get_lib_pins -quiet */$master/$pin]
    dict set ::pin_caps $master $pin [expr {[llength $found] ? [get_property [lindex $found 0] capacitance] : "-"}]
  }
  return [dict get $::pin_caps $master $pin]
}

proc write_power {file instances} {
  set channel [open $file w]
  puts $channel "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst $::scene]] \t]
  }
  close $channel
}

proc total_power {instances} {
  set sum 0.0
  foreach inst $instances {
    set sum [expr {$sum + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return $sum
}

# masters, net types, pin capacitance and activity
set functions {}
set channel [open cells.tsv w]
puts $channel "instance\tmaster\tmaster_type\tfunction"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $functions $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      dict set functions $name physical
    } elseif {[get_property $cell is_buffer]} {
      dict set functions $name buffer
    } elseif {[get_property $cell is_inverter]} {
      dict set functions $name inverter
    } else {
      dict set functions $name other
    }
  }
  puts $channel [join [list [$inst getName] $name [$master getType] [dict get $functions $name]] \t]
}
close $channel

set pin_caps {}
set channel [open pins.tsv w]
puts $channel "instance\tmaster\tpin\tdirection\tnet\tnet_type\tcapacitance_pf\tdensity\tduty"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_fields {- -}
    } else {
      set net_fields [list [$net getName] [$net getSigType]]
    }
    puts $channel [join [list [$inst getName] $master $pin [$iterm getIoType] {*}$net_fields \
      [pin_capacitance $master $pin] {*}[activity_of [$inst getName]/$pin]] \t]
  }
}
close $channel

set channel [open ports.tsv w]
puts $channel "port\tdirection\tnet\tnet_type\tdensity\tduty"
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel [join [list [$port getName] [$port getIoType] [$net getName] [$net getSigType] \
    {*}[activity_of [$port getName]]] \t]
}
close $channel

set channel [open clock_nets.tsv w]
puts $channel "net\ttotal_f\tpin_f\twire_f"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    continue
  }
  puts $channel [join [list [$net getName] [$sta_net capacitance $scene max] \
    [$sta_net pin_capacitance $scene max] [$sta_net wire_capacitance $scene max]] \t]
}
close $channel

# power as sign-off computed it
set flops [all_registers -edge_triggered -cells]
set others {}
set flop_names {}
foreach flop $flops {
  dict set flop_names $flop 1
}
foreach inst [sta::network_leaf_instances] {
  if {![dict exists $flop_names $inst]} {
    lappend others $inst
  }
}
write_power power_full.tsv [sta::network_leaf_instances]
set others_before [total_power $others]

# Clock pin apart from data: every other signal pin of each flop, its output
# included, gets zero transitions at its own duty, and the flops are computed
# again. What is left is the internal power of the clock pin with the data
# held, plus leakage. The output's transitions follow the data, so its
# internal and switching power count as data.
set zeroed 0
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    if {[get_property [$pin liberty_port] is_register_clock]} {
      continue
    }
    lassign [activity_of [get_full_name $pin]] density duty
    if {$duty eq "-"} {
      error "no activity for [get_full_name $pin] in [file tail $::so::annotate]"
    }
    sta::set_power_pin_activity $pin 0 $duty
    incr zeroed
  }
}
write_power power_clock_only.tsv $flops
set others_after [total_power $others]

set channel [open summary.txt w]
puts $channel "signoff $signoff"
foreach lib [get_libs *] {
  puts $channel "library_voltage [get_name $lib] [[$lib default_operating_conditions] voltage]"
}
puts $channel "flops [llength $flops]"
puts $channel "zeroed_pins $zeroed"
puts $channel "others_before_w $others_before"
puts $channel "others_after_w $others_after"
close $channel
puts "POWER SPLIT DONE"
