# usage: sta -no_splash -exit scripts/compare_views.tcl
# PCA_CORNER, PCA_MODE, PCA_LATE and PCA_EARLY (the views), PCA_INSTANCE (pca_instance.sdc), PCA_SDC (the mode's
# constraints at the stated slews), PCA_FLAT (write_port_timing of the flat design under them), PCA_SIGNOFF
# (write_port_timing under the sign-off constraints, for the resets) and PCA_COMPARE (the table written here)
# come from the environment.
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(PCA_CORNER)
set mode $::env(PCA_MODE)
set limit_ps 5.0
set resets {rst_n hresetn}

proc fail {message} {
  puts "compare_views: FAIL $::corner $::mode: $message"
  exit 1
}

foreach path [list $::env(PCA_LATE) $::env(PCA_EARLY) $::env(PCA_INSTANCE) $::env(PCA_SDC) $::env(PCA_FLAT) $::env(PCA_SIGNOFF)] {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
}
read_liberty $::env(PCA_LATE)
read_liberty $::env(PCA_EARLY)
set cell [lindex [get_lib_cells */pca_top] 0]
if {$cell eq ""} { fail "no cell pca_top in $::env(PCA_LATE)" }

# wrapper with one instance of the view
set ports {}
set declarations {}
set ports_iterator [$cell liberty_port_iterator]
while {[$ports_iterator has_next]} {
  set port [$ports_iterator next]
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} { continue }
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend ports $name
  lappend declarations " [get_property $port direction] $range$name;"
}
$ports_iterator finish
set wrapper [file rootname $::env(PCA_COMPARE)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module pca_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel " pca_top u_pca ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

# read as a top reads the views
read_verilog $wrapper
link_design pca_wrapper
set_mode $mode
define_scene ${corner}_$mode -mode $mode -liberty_max $::env(PCA_LATE) -liberty_min $::env(PCA_EARLY)
read_sdc -mode $mode $::env(PCA_SDC)
set_propagated_clock [all_clocks]
set pca_instance u_pca
source $::env(PCA_INSTANCE)
set view_figures [file rootname $::env(PCA_COMPARE)]_view.txt
write_port_timing $view_figures

proc read_figures {path} {
  set figures {}
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 4} { fail "cannot parse '$line' in $path" }
    lassign $line name direction delay value
    dict set figures [list $name $direction $delay] $value
  }
  close $channel
  return $figures
}
set flat [read_figures $::env(PCA_FLAT)]
set view [read_figures $view_figures]
set signoff [read_figures $::env(PCA_SIGNOFF)]
if {[dict size $flat] == 0} { fail "no port figures in $::env(PCA_FLAT)" }

# view minus flat, unsafe where the view accepts later setup data, earlier hold data, or gives a late output
# earlier or an early output later
set kinds {{input max setup -1} {input min hold 1} {output max late 1} {output min early -1}}
set rows {}
set unsafe 0
set extra 0
dict for {key value} $flat {
  lassign $key name direction delay
  if {$name in $resets} { continue }
  set other [expr {[dict exists $view $key] ? [dict get $view $key] : "absent"}]
  if {$value eq "none"} {
    if {[string is double -strict $other]} { incr extra }
    continue
  }
  if {![string is double -strict $other]} {
    lappend rows [list missing $name $direction $delay $value $other -]
    incr unsafe
    continue
  }
  foreach kind $kinds {
    lassign $kind kind_direction kind_delay label sign
    if {$kind_direction ne $direction || $kind_delay ne $delay} { continue }
    set difference [expr {$other - $value}]
    set state [expr {$sign * $difference < -$limit_ps ? "unsafe" : "safe"}]
    if {$state eq "unsafe"} { incr unsafe }
    lappend rows [list $state $name $direction $delay $value $other $difference]
  }
}

# reset bounds of pca_instance.sdc against the flat and the sign-off figures
set text [read [set channel [open $::env(PCA_INSTANCE)]]]
close $channel
foreach reset $resets {
  if {![regexp "set_max_delay (\[0-9.\]+) -ignore_clock_latency -to \\\[get_pins \\\$pca_instance/$reset\\\]" $text -> bound]} {
    lappend rows [list missing $reset input max - absent -]
    incr unsafe
    continue
  }
  foreach {source figures} [list flat $flat signoff $signoff] {
    set key [list $reset input max]
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      fail "no $source figure for $reset"
    }
    set difference [expr {$bound - [dict get $figures $key]}]
    set state [expr {$difference > $limit_ps ? "unsafe" : "safe"}]
    if {$state eq "unsafe"} { incr unsafe }
    lappend rows [list $state $reset bound $source [dict get $figures $key] $bound $difference]
  }
}

set channel [open $::env(PCA_COMPARE) w]
puts $channel "# $corner $mode: state, port, direction, late (max) or early (min), flat ps, view ps, view minus flat ps"
foreach row [lsort -index 1 $rows] {
  puts $channel [join [lmap field $row {expr {[string is double -strict $field] ? [format %.2f $field] : $field}}] " "]
}
close $channel

foreach kind $kinds {
  lassign $kind direction delay label sign
  set differences {}
  set safe {}
  foreach row $rows {
    lassign $row state name row_direction row_delay value other difference
    if {$row_direction ne $direction || $row_delay ne $delay || $state eq "missing"} { continue }
    lappend differences $difference
    if {$state eq "safe"} { lappend safe [list [expr {$sign * $difference}] $name $difference] }
  }
  if {[llength $differences] == 0} { fail "no $direction $label figures" }
  puts [format "compare_views: %s %s %s %s: %d ports, view minus flat from %.1f to %.1f ps" $corner $mode $direction \
    $label [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  set largest [lrange [lsort -real -decreasing -index 0 $safe] 0 9]
  puts "compare_views: $corner $mode $direction $label, largest safe: [join [lmap item $largest {format {%s %.1f} [lindex $item 1] [lindex $item 2]}] {, }]"
}
foreach row $rows {
  lassign $row state name direction source value other difference
  if {$direction eq "bound"} {
    puts [format "compare_views: %s %s %s bound %.1f ps against %s %.1f ps" $corner $mode $name $other $source $value]
  }
  if {$state ne "safe"} {
    puts "compare_views: $corner $mode: $state $name $direction $source flat $value view $other"
  }
}
puts "compare_views: $corner $mode: $unsafe unsafe differences beyond $limit_ps ps or missing arcs, $extra view arcs without a flat path, table in $::env(PCA_COMPARE)"
if {$unsafe > 0} { exit 1 }
