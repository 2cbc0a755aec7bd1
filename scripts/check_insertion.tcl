# usage: openroad -no_splash -exit scripts/check_insertion.tcl
# PCA_DATABASE (.odb or .def, default 6_final.odb), PCA_SPEF, PCA_SDC and PCA_CORNER (slow or fast, default both) come from the environment.
set limit_ps 350.0
set results build/flow/results/asap7/pca/[expr {[info exists ::env(PCA_VARIANT)] && $::env(PCA_VARIANT) ne "" ? $::env(PCA_VARIANT) : "base"}]
set database [expr {[info exists ::env(PCA_DATABASE)] ? $::env(PCA_DATABASE) : "$results/6_final.odb"}]
set sdc [expr {[info exists ::env(PCA_SDC)] ? $::env(PCA_SDC) : "constraints/pca_func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# each corner in a session of its own
if {![info exists ::env(PCA_CORNER)]} {
  set status 0
  foreach corner {slow fast} {
    set ::env(PCA_CORNER) $corner
    if {[catch {exec openroad -no_splash -threads 4 -exit [info script] 2>@1} output]} {
      set status 1
    }
    puts [join [lsearch -all -inline -not -regexp [split $output "\n"] {^(\[INFO|\[WARNING STA-1212|OpenROAD|Features|This program|Components of|child process exited)}] "\n"]
  }
  exit $status
}
set corner $::env(PCA_CORNER)

proc fail {message} {
  puts "check_insertion: FAIL $::corner: $message"
  exit 1
}

# design and views
source [file join [file dirname [info script]] read_views.tcl]
foreach path [list $database $sdc] {
  if {![file readable $path]} { fail "cannot read $path" }
}
read_layout $platform $database

set pvt [dict get {slow SS fast FF} $corner]
read_corner_liberty $platform $pvt

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set parasitics [read_parasitics $platform $database]

# clock pins of registers and SRAMs
set sram_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_memory == 1"]] {
  if {[get_property $pin lib_pin_name] eq "clk"} { lappend sram_pins [get_full_name $pin] }
}
if {[llength $sram_pins] == 0} { fail "no SRAM clock pins in $database" }

set table {}
set measured {}
file mkdir build/checks
set report [open build/checks/insertion_$corner.txt w]
puts "$database at $corner ($pvt), parasitics $parasitics"
foreach clock {clk hclk} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      fail "no clock arrival at $name"
    }
    lappend latencies $arrival
    lappend table [list $name $arrival]
    dict set measured $name 1
  }
  if {[llength $latencies] == 0} { fail "$clock reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set line [format "%s %s: %d clock pins, insertion max %.1f ps, min %.1f ps, mean %.1f ps" $clock $corner \
    [llength $latencies] [tcl::mathfunc::max {*}$latencies] [tcl::mathfunc::min {*}$latencies] $mean]
  puts $line
  puts $report "# $line"
}

# every SRAM and register clock pin must belong to one of the clocks
foreach pin $sram_pins {
  if {![dict exists $measured $pin]} { fail "SRAM clock pin $pin is reached by neither clock" }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $measured [get_full_name $pin]]} { incr unclocked }
}
if {$unclocked > 0} { fail "$unclocked register clock pins are reached by neither clock" }

puts $report "# pin, late latency of the rising clock edge in ps"
foreach row [lsort -index 0 $table] {
  puts $report [format "%s %.1f" {*}$row]
}
close $report
puts "per-pin table in build/checks/insertion_$corner.txt"

set worst [lindex [lsort -real -decreasing -index 1 $table] 0]
if {[lindex $worst 1] > $limit_ps} {
  set over 0
  foreach row $table { if {[lindex $row 1] > $limit_ps} { incr over } }
  fail [format "insertion %.1f ps at %s, limit %.0f ps (%d pins over)" [lindex $worst 1] [lindex $worst 0] $limit_ps $over]
}
puts [format "check_insertion: PASS %s: insertion at most %.1f ps (%s), limit %.0f ps" $corner [lindex $worst 1] [lindex $worst 0] $limit_ps]
