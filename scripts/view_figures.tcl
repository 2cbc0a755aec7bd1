# usage: sta -no_splash -threads 4 -exit scripts/view_figures.tcl
# PCA_CORNER (slow, typical or fast), PCA_MODE, PCA_NETLIST, PCA_SPEF, PCA_SDC (the mode's constraints at the
# stated slews), PCA_SLEW_DATA (the stated slew at the data inputs), PCA_SLEWS (ps), PCA_LOADS (fF), PCA_RESETS, PCA_FIGURES (the arcs for scripts/write_views.py), PCA_FLAT (port
# figures of the flat design for scripts/compare_views.tcl) and, optionally, PCA_MODEL (write_timing_model's
# view, which gives the pins and their capacitance) come from the environment. Times are in ps.
set corner $::env(PCA_CORNER)
set mode $::env(PCA_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "view_figures: FAIL $::corner $::mode: $message"
  exit 1
}

source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

foreach path [list $::env(PCA_NETLIST) $::env(PCA_SPEF) $::env(PCA_SDC)] {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
}
set pvt [dict get {slow SS typical TT fast FF} $corner]
read_corner_liberty $platform $pvt
read_verilog $::env(PCA_NETLIST)
if {![link_design pca_top]} { fail "cannot link pca_top" }
read_spef $::env(PCA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PCA_SDC)
set_propagated_clock [all_clocks]

# an unclocked path from an input to an output would need a combinational arc
set through [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 1]
foreach end $through {
  if {[$end is_unconstrained]} { fail "unclocked path from an input to [get_full_name [$end pin]]" }
}

# port figures of the flat design, with the block's uncertainty, for the comparison
write_port_timing $::env(PCA_FLAT)

set figures [open $::env(PCA_FIGURES) w]
puts $figures "view $corner $mode"
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { fail "$name has [llength $sources] sources" }
  set port [get_full_name [lindex $sources 0]]
  dict set clock_ports $port $name

  # insertion delay to the registers and SRAMs
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} { fail "$name reaches no register" }
  puts $figures [format "clock %s %s period %.3f tree %.3f %.3f" $name $port [get_property $clock period] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# the launching clock of a path, from its first tag
proc launch_clock {end} {
  set clock [lindex [[[$end path] start_path] tag] 3]
  if {[llength [get_clocks -quiet $clock]] != 1} { fail "no launching clock in '[[[$end path] start_path] tag]'" }
  return $clock
}

# input checks without the block's uncertainty, which the top replaces by its own
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
# over a range of slews at the data inputs, the clocks staying at theirs
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![dict exists $clock_ports $name] && $name ni $::env(PCA_RESETS)} { lappend data_inputs $port }
}
# gate capacitance on each data input, which the early views give as the pin's
foreach port $data_inputs {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { fail "no net $name on the port" }
  set capacitance 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [$pin liberty_port] ne "NULL"} {
      set capacitance [expr {$capacitance + [get_property [$pin liberty_port] capacitance]}]
    }
  }
  puts $figures [format "pin %s %.4f" $name $capacitance]
}

set crossings 0
set checks 0
foreach slew $::env(PCA_SLEWS) {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set values {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay] || [$end target_clk] eq "NULL"} { incr crossings; continue }
          set clock [get_name [$end target_clk]]
          if {[launch_clock $end] ne $clock} { incr crossings; continue }
          set start [expr {[[[$end path] start_path] arrival] * 1e12}]
          set slack [expr {[$end slack] * 1e12}]
          if {$delay eq "max"} {
            set value [expr {[get_property [get_clocks $clock] period] - ($start + $slack)}]
          } else {
            set value [expr {$start - $slack}]
          }
          if {![dict exists $values $clock] || $value > [dict get $values $clock]} { dict set values $clock $value }
        }
        dict for {clock value} $values {
          puts $figures [format "check %s %s %s %s %g %.3f" $name $clock [dict get {max setup min hold} $delay] $rf $slew $value]
          incr checks
        }
      }
    }
  }
}
set_input_transition $::env(PCA_SLEW_DATA) $data_inputs

# The output nets' parasitics are read again after each change of load,
# because OpenSTA keeps their reduced networks from the first load.
set names {}
foreach port [all_outputs] { dict set names [get_full_name $port] 1 }
set spef [open $::env(PCA_SPEF)]
set partial [file rootname $::env(PCA_FIGURES)]_outputs.spef
set output [open $partial w]
set keep 1
set nets 0
set section header
set map {}
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS)} $line -> section]} {
  } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
    set section nets
    set keep [expr {[dict exists $map $net] && [dict exists $names [dict get $map $net]]}]
    incr nets $keep
  } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set map $index [string map {\\ {}} $name]
  }
  if {$keep} { puts $output $line }
}
close $spef
close $output
if {$nets != [dict size $names]} { fail "$nets of [dict size $names] output nets found in $::env(PCA_SPEF)" }

# output arcs over a range of loads
set arcs 0
foreach load $::env(PCA_LOADS) {
  set_load -pin_load $load [all_outputs]
  read_spef $partial
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set values {}
        foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set clock [launch_clock $end]
          set arrival [expr {[[$end path] arrival] * 1e12}]
          if {![dict exists $values $clock] || ($delay eq "max" ? $arrival > [dict get $values $clock] : $arrival < [dict get $values $clock])} {
            dict set values $clock $arrival
          }
        }
        set slew [get_property $port slew_${delay}_$rf]
        dict for {clock value} $values {
          puts $figures [format "output %s %s %s %s %g %.3f %.3f" $name $clock [dict get {max late min early} $delay] $rf $load $value $slew]
          incr arcs
        }
      }
    }
  }
}
close $figures

# last, since it leaves the output loads changed
if {[info exists ::env(PCA_MODEL)]} {
  write_timing_model -library_name pca_$corner -cell_name pca_top $::env(PCA_MODEL)
}
puts "view_figures: $corner $mode: $checks input checks over [llength $::env(PCA_SLEWS)] slews, $arcs output arcs over [llength $::env(PCA_LOADS)] loads, $crossings paths between clocks left out"
