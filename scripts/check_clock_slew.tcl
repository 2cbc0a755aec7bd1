# usage: openroad -no_splash -exit scripts/check_clock_slew.tcl
# PCA_DATABASE (.odb or .def, default 6_final.odb), PCA_SPEF and PCA_SDCS (default both mode SDCs) come from the environment.
set results build/flow/results/asap7/pca/base
set database [expr {[info exists ::env(PCA_DATABASE)] ? $::env(PCA_DATABASE) : "$results/6_final.odb"}]
set sdcs [expr {[info exists ::env(PCA_SDCS)] ? $::env(PCA_SDCS) : "constraints/pca_func.sdc constraints/pca_shift.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# clock path limits as the SDC states them: {clock limit}, with * for every clock
proc clock_limits {sdc} {
  set limits {}
  set text [string map [list "\\\n" " "] [read [open $sdc]]]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> limit]} {
      puts "check_clock_slew: FAIL cannot read the limit in $sdc: $line"
      exit 1
    }
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> clocks]} {
      foreach clock $clocks { lappend limits $clock $limit }
    } else {
      lappend limits * $limit
    }
  }
  return $limits
}

# each corner and mode in a session of its own
if {![info exists ::env(PCA_CORNER)]} {
  set status 0
  set checked 0
  foreach sdc $sdcs {
    if {![file readable $sdc]} {
      puts "check_clock_slew: FAIL cannot read $sdc"
      exit 1
    }
    if {[llength [clock_limits $sdc]] == 0} {
      puts "$sdc sets no set_max_transition -clock_path, so its mode has no clock slew limit to check"
      continue
    }
    incr checked
    foreach corner {slow fast} {
      set ::env(PCA_CORNER) $corner
      set ::env(PCA_MODE_SDC) $sdc
      if {[catch {exec openroad -no_splash -threads 4 -exit [info script] 2>@1} output]} {
        set status 1
      }
      puts [join [lsearch -all -inline -not -regexp [split $output "\n"] {^(\[INFO|\[WARNING STA-1212|OpenROAD|Features|This program|Components of|child process exited)}] "\n"]
    }
  }
  if {$checked == 0} {
    puts "check_clock_slew: PASS no clock slew limit is set in $sdcs, so nothing was measured"
  }
  exit $status
}
set corner $::env(PCA_CORNER)
set sdc $::env(PCA_MODE_SDC)
set mode [file rootname [file tail $sdc]]

proc fail {message} {
  puts "check_clock_slew: FAIL $::mode $::corner: $message"
  exit 1
}

# design and views
source [file join [file dirname [info script]] read_views.tcl]
read_layout $platform $database

set pvt [dict get {slow SS fast FF} $corner]
read_corner_liberty $platform $pvt

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set parasitics [read_parasitics $platform $database]

# every pin that a clock reaches: buffers, gates and clock pins
set limits [clock_limits $sdc]
set pins 0
set over {}
foreach pin [get_pins -quiet -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set limit {}
  foreach clock $clocks {
    set name [get_name $clock]
    foreach key [list $name *] {
      if {[dict exists $limits $key]} { lappend limit [dict get $limits $key] }
    }
  }
  if {[llength $limit] == 0} continue
  set limit [tcl::mathfunc::min {*}$limit]
  set slew [get_property $pin slew_max]
  incr pins
  if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew $limit] }
}
if {$pins == 0} { fail "no clock pin found under a limit" }

puts "$database, $mode at $corner ($pvt), parasitics $parasitics: $pins clock tree pins"
set over [lsort -real -decreasing -index 1 $over]
foreach row [lrange $over 0 9] {
  puts [format "  %s %.1f ps, limit %.1f ps" {*}$row]
}
if {[llength $over] > 0} {
  set worst [lindex $over 0]
  fail [format "clock slew %.1f ps at %s, limit %.1f ps (%d pins over)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] [llength $over]]
}
puts "check_clock_slew: PASS $mode $corner: every clock tree pin within its limit"
