# usage: openroad -no_splash -threads 4 -exit scripts/scan_en_arrival.tcl
# PCA_CORNER (slow, typical or fast), PCA_DATABASE, PCA_SPEF, PCA_SDC (the functional constraints as they stand,
# driving cells included) and PCA_ARRIVAL (the CSV that takes the corner's row) come from the environment. Times
# are from the scan_en or clock edge at the port, both edges of scan_en, in ps.
set corner $::env(PCA_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "scan_en_arrival: FAIL $::corner: $message"
  exit 1
}

source [file join [file dirname [info script]] read_views.tcl]
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "unknown corner" }
set pvt [read_timed_layout $platform $corner]

# scan_en against clk
# The functional constraints hold scan_en at 0, so its tree has no arrivals.
# The case is lifted and the port is given a zero input delay instead, which
# keeps the driving cell that the constraints give every input.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] != 1} { fail "no port scan_en" }
unset_case_analysis $scan_enable
set_input_delay 0 -clock [get_clocks clk] $scan_enable
foreach edge {rise fall} {
  if {!([get_property $scan_enable slew_max_$edge] > 0)} { fail "scan_en has no driving cell in $::env(PCA_SDC)" }
}

# scan flops and clock gates
set flops [all_registers -edge_triggered -cells]
set flop_pins [get_pins -quiet -of_objects $flops -filter "name == SE"]
if {[llength $flop_pins] == 0} { fail "no scan flops in $::env(PCA_DATABASE)" }
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]
set gate_pins [get_pins -quiet -of_objects $gates -filter "name == SE"]
if {[llength $gate_pins] != [llength $gates]} { fail "[llength $gates] clock gates, [llength $gate_pins] with an SE pin" }

# pins that scan_en reaches
set reached {}
foreach pin [get_fanout -from $scan_enable -flat -endpoints_only] { dict set reached [get_full_name $pin] 1 }
set groups {}
foreach {group pins} [list flops $flop_pins gates $gate_pins] {
  set missing {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} {
      lappend missing $name
      continue
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} { fail "no scan_en arrival at $name" }
        dict lappend groups [list $group $side] [list $arrival $name]
      }
    }
  }
  if {[llength $missing]} {
    set shown [join [lrange $missing 0 4] {, }]
    if {[llength $missing] > 5} { append shown " and [expr {[llength $missing] - 5}] more" }
    fail "scan_en reaches [expr {[llength $pins] - [llength $missing]}] of [llength $pins] SE pins of the $group, not $shown"
  }
}
set earliest [lindex [lsort -real -index 0 [dict get $groups {flops min}]] 0]
set latest [lindex [lsort -real -index 0 [dict get $groups {flops max}]] end]
if {[llength $gate_pins]} {
  set gate_earliest [format %.1f [lindex [lsort -real -index 0 [dict get $groups {gates min}]] 0 0]]
  set gate_latest [format %.1f [lindex [lsort -real -index 0 [dict get $groups {gates max}]] end 0]]
} else {
  set gate_earliest ""
  set gate_latest ""
}

# capture clock at the same flops
set clock_early {}
set clock_late {}
foreach pin [get_pins -of_objects [get_cells -of_objects $flop_pins] -filter "name == CLK"] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  lappend clock_early $early
  lappend clock_late $late
}
if {[llength $clock_late] != [llength $flop_pins]} { fail "[llength $flop_pins] scan flops, [llength $clock_late] CLK pins" }

# row of this corner, merged with the others
proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} { return $text }
  return "\"[string map {\" \"\"} $text]\""
}
set header "corner,se_pins,earliest_ps,earliest_pin,latest_ps,latest_pin,gate_pins,gate_earliest_ps,gate_latest_ps,clock_earliest_ps,clock_latest_ps"
set line [format "%s,%d,%.1f,%s,%.1f,%s,%d,%s,%s,%.1f,%.1f" $pvt [llength $flop_pins] \
  [lindex $earliest 0] [csv_field [lindex $earliest 1]] [lindex $latest 0] [csv_field [lindex $latest 1]] \
  [llength $gate_pins] $gate_earliest $gate_latest \
  [tcl::mathfunc::min {*}$clock_early] [tcl::mathfunc::max {*}$clock_late]]
set rows [dict create $pvt $line]
if {[file exists $::env(PCA_ARRIVAL)]} {
  set table [open $::env(PCA_ARRIVAL)]
  set lines [split [string trimright [read $table] \n] \n]
  close $table
  if {[lindex $lines 0] ne $header} { fail "$::env(PCA_ARRIVAL) has another header" }
  foreach row [lrange $lines 1 end] {
    set other [lindex [split $row ,] 0]
    if {$other ni {SS TT FF}} { fail "unparsed line in $::env(PCA_ARRIVAL): $row" }
    if {$other ne $pvt} { dict set rows $other $row }
  }
}
set table [open $::env(PCA_ARRIVAL).new w]
puts $table $header
foreach other {SS TT FF} {
  if {[dict exists $rows $other]} { puts $table [dict get $rows $other] }
}
close $table
file rename -force $::env(PCA_ARRIVAL).new $::env(PCA_ARRIVAL)
puts "scan_en_arrival: $line"
