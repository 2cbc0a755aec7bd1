# usage: openroad -no_splash -threads 4 -exit scripts/clock_table.tcl
# PCA_CORNER (slow, typical or fast), PCA_DATABASE, PCA_SPEF, PCA_SDC, PCA_TABLE (the CSV written) and PCA_PORTS
# (the port figures under the sign-off constraints, for the reset bounds) come from the environment. Arrivals are the late
# arrival of the rising edge, from the clock port.
set corner $::env(PCA_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "clock_table: FAIL $::corner: $message"
  exit 1
}

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set pvt [read_timed_layout $platform $corner]

# clock pins by clock, SRAMs apart from flip-flops; clock gates are left out
set srams {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1"] { dict set srams [get_full_name $cell] 1 }
if {[dict size $srams] == 0} { fail "no SRAMs in $::env(PCA_DATABASE)" }
set flops {}
foreach cell [all_registers -edge_triggered -cells] { dict set flops [get_full_name $cell] 1 }
set sinks {}
set owner {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $srams $instance]} {
      dict lappend sinks [list $clock srams] $pin
    } elseif {[dict exists $flops $instance]} {
      dict lappend sinks [list $clock registers] $pin
      dict set owner $instance [list $clock $pin]
    }
  }
  if {![dict exists $sinks [list $clock registers]]} { fail "$clock reaches no flip-flop" }
}
if {![dict exists $sinks {clk srams}] && ![dict exists $sinks {hclk srams}]} { fail "neither clock reaches an SRAM" }

# port registers of each interface, on the far side of the logic from the ports
set interfaces [dict create \
  ingress [get_ports s_axis_*] \
  results [get_ports m_axis_*] \
  host [get_ports {ahb_* irq}]]
dict for {interface ports} $interfaces {
  set cells {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells] }
  if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells] }
  set found 0
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {![dict exists $owner $name]} { continue }
    lassign [dict get $owner $name] clock pin
    dict lappend sinks [list $clock $interface] $pin
    incr found
  }
  if {$found == 0} { fail "no port registers behind the $interface ports" }
}

set table [open $::env(PCA_TABLE) w]
puts $table "corner,clock,sinks,pins,min_ps,mean_ps,max_ps"
foreach clock {clk hclk} {
  foreach group [list registers srams {*}[dict keys $interfaces]] {
    if {![dict exists $sinks [list $clock $group]]} { continue }
    set arrivals {}
    foreach pin [dict get $sinks [list $clock $group]] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    set line [format "%s,%s,%s,%d,%.1f,%.1f,%.1f" $pvt $clock $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
    puts $table $line
    puts "clock_table: $line"
  }
}
close $table

write_port_timing $::env(PCA_PORTS)
