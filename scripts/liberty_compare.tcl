# usage: sta -no_splash -exit scripts/liberty_compare.tcl
# PCA_LIBERTY, PCA_SDC (the constraints without drivers and derates), PCA_FLAT (write_port_timing of the flat
# design) and PCA_COMPARE (the table written here) come from the environment.
source [file join [file dirname [info script]] port_timing.tcl]
set liberty $::env(PCA_LIBERTY)
set corner [regsub {^pca_} [file rootname [file tail $liberty]] {}]
set limit_ps 5.0

proc fail {message} {
  puts "liberty_compare: FAIL $::corner: $message"
  exit 1
}

foreach path [list $liberty $::env(PCA_SDC) $::env(PCA_FLAT)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
read_liberty $liberty
set cell [get_lib_cells -quiet */pca_top]
if {[llength $cell] != 1} { fail "no cell pca_top in $liberty" }

# wrapper with one instance of the model
set ports {}
set declarations {}
set ports_iterator [$cell liberty_port_iterator]
while {[$ports_iterator has_next]} {
  set port [$ports_iterator next]
  if {[$port is_pwr_gnd] || [$port is_bus_bit]} { continue }
  set name [$port name]
  set direction [get_property $port direction]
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
  lappend declarations " $direction $range$name;"
}
$ports_iterator finish
set wrapper [file rootname $::env(PCA_COMPARE)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module pca_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel " pca_top u_pca ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design pca_wrapper
read_sdc $::env(PCA_SDC)
set_propagated_clock [all_clocks]
set model [file rootname $::env(PCA_COMPARE)]_model.txt
write_port_timing $model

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
set modelled [read_figures $model]
if {[dict size $flat] == 0} { fail "no port figures in $::env(PCA_FLAT)" }

# model minus flat, optimistic where it is positive at a late input or an early output
set rows {}
set missing 0
dict for {key value} $flat {
  set other [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : "absent"}]
  if {$value eq "none" && $other eq "none"} { continue }
  if {![string is double -strict $value] || ![string is double -strict $other]} {
    incr missing
    lappend rows [list {*}$key $value $other 1e9]
  } else {
    lappend rows [list {*}$key $value $other [expr {$other - $value}]]
  }
}
set channel [open $::env(PCA_COMPARE) w]
puts $channel "# $corner: port, direction, late or early, flat ps, model ps, model minus flat ps"
foreach row [lsort -command {apply {{a b} {
    expr {abs([lindex $b 5]) > abs([lindex $a 5]) ? 1 : abs([lindex $b 5]) < abs([lindex $a 5]) ? -1 : 0}}}} \
    [lsort -index 0 $rows]] {
  lassign $row name direction delay value other difference
  puts $channel [format "%s %s %s %s %s %s" $name $direction $delay $value $other \
    [expr {$difference == 1e9 ? "-" : [format %.2f $difference]}]]
}
close $channel

foreach direction {input output} {
  foreach delay {max min} {
    set differences {}
    foreach row $rows {
      if {[lindex $row 1] eq $direction && [lindex $row 2] eq $delay && [lindex $row 5] != 1e9} {
        lappend differences [lindex $row 5]
      }
    }
    if {[llength $differences] == 0} { continue }
    set over 0
    foreach difference $differences { if {abs($difference) > $limit_ps} { incr over } }
    puts [format "liberty_compare: %s %s %s: %d ports, model minus flat from %.1f to %.1f ps, %d beyond %.0f ps" \
      $corner $direction $delay [llength $differences] [tcl::mathfunc::min {*}$differences] \
      [tcl::mathfunc::max {*}$differences] $over $limit_ps]
  }
}
puts "liberty_compare: $corner: $missing figures on one side only, table in $::env(PCA_COMPARE)"
