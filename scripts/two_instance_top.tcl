# usage: sta -no_splash -threads 4 -exit scripts/two_instance_top.tcl
# Written for scripts/two_instance_top.py, which sets PCA_TOP_KIND (views, flat or single), PCA_TOP_CORNER,
# PCA_TOP_MODE, PCA_TOP_HANDOFF, PCA_TOP_NETLIST, PCA_TOP_SDC, PCA_TOP_PINS (bank, port, direction and
# neighbour register of every block pin), PCA_TOP_TABLE and, for the hold case, PCA_TOP_CAPTURE_LATE (ps, or
# auto to take it from this session's own hold slack, with PCA_TOP_RESULTS_MEAN and PCA_TOP_HOLD_MISS) and,
# optionally, PCA_TOP_DRIVER_SLEW. A single run reads PCA_TOP_LIBERTY as both views.
set kind $::env(PCA_TOP_KIND)
set corner $::env(PCA_TOP_CORNER)
set mode $::env(PCA_TOP_MODE)
set handoff $::env(PCA_TOP_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "two_instance_top: FAIL $::kind $::corner $::mode: $message"
  exit 1
}

source [file join [file dirname [info script]] read_views.tcl]

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
}

foreach path [list $::env(PCA_TOP_NETLIST) $::env(PCA_TOP_SDC) $::env(PCA_TOP_PINS)] { need $path }
set pins {}
set channel [open $::env(PCA_TOP_PINS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 4} { fail "cannot parse '$line' in $::env(PCA_TOP_PINS)" }
  lappend pins $line
}
close $channel

# libraries and netlist
set pvt [dict get {slow SS typical TT fast FF} $corner]
switch $kind {
  views {
    set late $handoff/pca_${corner}_${mode}_late.lib
    set early $handoff/pca_${corner}_${mode}_early.lib
    foreach path [list $late $early $handoff/pca_instance.sdc] { need $path }
    if {![read_liberty $late] || ![read_liberty $early]} { fail "cannot read the views of $corner $mode" }
  }
  single {
    set late $::env(PCA_TOP_LIBERTY)
    set early $late
    need $late
    if {![read_liberty $late]} { fail "cannot read $late" }
  }
  flat {
    foreach path [list $handoff/pca.v $handoff/pca_$corner.spef] { need $path }
  }
  default { fail "unknown kind $kind" }
}
set view_libraries [get_libs -quiet *]
read_corner_liberty $platform $pvt
set kit {}
foreach library [get_libs *] {
  if {$library ni $view_libraries} { lappend kit [get_property $library filename] }
}
if {$kind eq "flat"} { read_verilog $handoff/pca.v }
read_verilog $::env(PCA_TOP_NETLIST)
if {![link_design pca_asic]} { fail "cannot link pca_asic" }
if {[llength [get_cells -quiet {u_bank0 u_bank1}]] != 2} { fail "pca_asic has no instances u_bank0 and u_bank1" }

# The view libraries hold the same cell pca_top, so each is named on its side of the scene together with the
# kit's libraries, which both sides need for the neighbour registers.
set_mode $mode
if {$kind eq "flat"} {
  define_scene ${corner}_$mode -mode $mode -liberty $kit
} else {
  define_scene ${corner}_$mode -mode $mode -liberty_max [list $late {*}$kit] -liberty_min [list $early {*}$kit]
}
foreach bank {0 1} {
  set reference [get_property [get_cells u_bank$bank] ref_name]
  if {$reference ne "pca_top"} { fail "u_bank$bank is a $reference" }
  if {$kind eq "flat"} {
    if {[get_property [get_cells u_bank$bank] is_hierarchical] != 1} { fail "u_bank$bank is no hierarchical instance" }
    read_spef -path u_bank$bank $handoff/pca_$corner.spef
  } else {
    set library [get_name [get_property [get_lib_cells -of_objects [get_cells u_bank$bank]] library]]
    if {![string match pca_* $library]} { fail "u_bank$bank is linked to $library" }
  }
}
if {$kind eq "flat"} {
  need $::env(PCA_TOP_BOUNDARY)
  read_spef $::env(PCA_TOP_BOUNDARY)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { fail "no annotation report" }
  if {$partial != 0} { fail "$partial drivers see only part of their net's parasitics" }
}
read_sdc -mode $mode $::env(PCA_TOP_SDC)

# with PCA_TOP_DRIVER_SLEW, every neighbour drives its block input at that slew, the views' stated one
if {[info exists ::env(PCA_TOP_DRIVER_SLEW)]} {
  foreach entry $pins {
    lassign $entry bank port direction register
    if {$direction eq "input"} { set_assigned_transition $::env(PCA_TOP_DRIVER_SLEW) [get_pins $register/QN] }
  }
}

# block constraints at each instance
if {$kind eq "flat"} {
  # the SRAM views are typical-only, so the block's sign-off gives them 10% instead of 5%
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells -filter "is_memory == 1" */*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells -filter "is_memory == 1" */*]
}
foreach bank {0 1} {
  set pca_instance u_bank$bank
  if {$kind eq "views"} {
    source $handoff/pca_instance.sdc
  } elseif {$kind eq "flat"} {
    # the reset exceptions of the block's sign-off, whose clock crossings are in the top's constraints
    set_max_delay 833 -ignore_clock_latency -through [get_pins [list $pca_instance/rst_n $pca_instance/hresetn]]
    set_false_path -hold -through [get_pins [list $pca_instance/rst_n $pca_instance/hresetn]]
  }
}

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# worst path through a pin or to a register, apart for clocked paths and for bounded ones (set_max_delay)
proc worst {delay side pin} {
  set found {clocked none bounded none}
  foreach end [find_timing_paths $side $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set group [expr {[$end is_path_delay] ? "bounded" : "clocked"}]
    set slack [ps [$end slack]]
    set previous [dict get $found $group]
    if {$previous eq "none" || $slack < [lindex $previous 0]} {
      set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
      dict set found $group [list $slack [get_full_name [$end pin]] $clock]
    }
  }
  return $found
}

proc measure {table check_suffix {only ""}} {
  foreach entry $::pins {
    lassign $entry bank port direction register
    if {$only ne "" && ![string match $only $port]} { continue }
    if {$direction eq "input"} {
      set side -through
      set pin [get_pins u_bank$bank/$port]
      set driver [get_pins $register/QN]
      set slew [format %.2f [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]]
    } else {
      set side -to
      set pin [get_pins $register/D]
      set slew -
    }
    if {[llength $pin] != 1} { fail "no pin for $port of u_bank$bank" }
    foreach {delay check} {max setup min hold} {
      set found [worst $delay $side $pin]
      foreach group {clocked bounded} {
        set figure [dict get $found $group]
        if {$group eq "bounded" && $figure eq "none"} { continue }
        set name [expr {$group eq "bounded" ? "bound" : $check}]$check_suffix
        if {$figure eq "none"} { set figure {none - -} }
        puts $table [join [list u_bank$bank $port $direction $name {*}$figure $slew] "\t"]
      }
    }
  }
}

set table [open $::env(PCA_TOP_TABLE) w]
puts $table "# $kind $corner $mode: instance, port, direction, check, slack ps, endpoint, capture clock, slew ps at the driver"
measure $table ""

# the capture block's clock made late until the results interface misses hold
if {[info exists ::env(PCA_TOP_CAPTURE_LATE)]} {
  set lateness $::env(PCA_TOP_CAPTURE_LATE)
  if {$lateness eq "auto"} {
    set least ""
    foreach entry $pins {
      lassign $entry bank port direction register
      if {$direction ne "output" || ![string match m_axis_* $port]} { continue }
      set figure [dict get [worst min -to [get_pins $register/D]] clocked]
      if {$figure ne "none" && ($least eq "" || [lindex $figure 0] < $least)} { set least [lindex $figure 0] }
    }
    if {$least eq ""} { fail "no hold path at the results interface" }
    set lateness [expr {ceil($least + $::env(PCA_TOP_HOLD_MISS))}]
  }
  foreach bank {0 1} {
    set_clock_latency [expr {$::env(PCA_TOP_RESULTS_MEAN) + $lateness}] [get_clocks capture_clk$bank]
  }
  puts $table [join [list capture_late $lateness] "\t"]
  measure $table _late m_axis_*
}
close $table
puts "two_instance_top: $kind $corner $mode: [llength $pins] block pins timed"
