source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PCA_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

proc fail {message} {
  puts "trial_paths: FAIL $message"
  exit 1
}

# parasitics as the stage's own report takes them
if {[string match 5_2_* $stage] || $stage eq "6_final"} {
  read_spef -corner slow $::env(PCA_SPEF)
  read_spef -corner fast $::env(PCA_SPEF)
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built [string match {[456]_*} $stage]
read_sdc $::env(PCA_SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(PCA_REPORT) w]
fconfigure $report -buffering line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the unit of a pin: its top-level instance without generate prefix and u_
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 3 && ![regexp {^(g_|u_)} $name]} {
    return top
  }
  set head [lindex $parts 0]
  regsub {^g_[a-z_]+\[[0-9]+\]\.} $head {} head
  regsub {^u_} $head {} head
  return $head
}

proc slack_ps {path} {
  return [get_property $path slack]
}

# summary at SS
set scene [sta::find_scene slow]
puts $report "stage $stage"
puts $report "setup_wns_ps [sta::format_time [sta::worst_slack_scene $scene max] 1]"
puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts $report [format "slvt_pct %.2f of %d cells without spares" [expr {100.0 * $slvt / $cells}] $cells]

# failing and near endpoints by unit
set failing {}
set near {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 50 -scenes slow] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  if {[slack_ps $path] < 0} {
    dict incr failing $unit
  } else {
    dict incr near $unit
  }
}
puts $report "endpoints unit failing near"
foreach unit [lsort [lsort -unique [concat [dict keys $failing] [dict keys $near]]]] {
  set count_failing [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  set count_near [expr {[dict exists $near $unit] ? [dict get $near $unit] : 0}]
  puts $report "endpoints $unit $count_failing $count_near"
}

# worst slack of a path class, with its end points
proc class_slack {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -scenes slow {*}$args]
  if {[llength $paths] == 0} {
    fail "class $label: no path"
  }
  set path [lindex $paths 0]
  puts $::report [format "class %s %.1f %s -> %s" $label [slack_ps $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# accumulator loops
set registers [all_registers -cells]
proc registers_like {pattern} {
  return [lmap cell $::registers {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}]
}
set lag [registers_like {u_lag_correlator/lag_[iq]\[}]
set phase [registers_like {u_derotator/phase\[}]
set intercept [registers_like {u_derotator/sum_[iq]\[}]
foreach {label cells} [list lag_accumulator $lag phase_accumulator $phase intercept_accumulator $intercept] {
  if {[llength $cells] == 0} {
    fail "no $label registers"
  }
  class_slack $label -from $cells -to $cells
}

# SRAMs, clock to output and inputs
# A wrapper of several slices is one class, so the slices of a role are
# grouped under the wrapper's path.
set wrappers {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
  set name [get_full_name $macro]
  regsub {/(g_slice\\?\[[0-9]+\\?\]\.)?u_macro$} $name {} short
  dict lappend wrappers $short $name
}
if {[dict size $wrappers] != 6} {
  fail "[dict size $wrappers] SRAM wrappers, not 6"
}
dict for {short names} $wrappers {
  class_slack "sram_read $short" -from [get_pins [lmap name $names {string cat $name/rd_out*}]]
  class_slack "sram_address $short" -to [get_pins [lmap name $names {string cat $name/addr_in*}]]
  class_slack "sram_data $short" -to [get_pins [lmap name $names {string cat $name/wd_in*}]]
  class_slack "sram_enables $short" -to [get_pins [concat {*}[lmap name $names {list $name/we_in $name/ce_in}]]]
}

# clock-gate enables
set enables [get_pins -hierarchical */u_icg/ENA]
if {[llength $enables] == 0} {
  fail "no clock-gate enables"
}
class_slack clock_gate_enables -to $enables

# ports
class_slack ingress_inputs -from [get_ports -filter "direction == input" s_axis_*]
class_slack ingress_outputs -to [get_ports -filter "direction == output" s_axis_*]
class_slack result_inputs -from [get_ports -filter "direction == input" m_axis_*]
class_slack m_axis_tready -from [get_ports m_axis_tready]
class_slack result_outputs -to [get_ports -filter "direction == output" m_axis_*]

# the worst paths and their structure
proc location {pin} {
  set block [ord::get_db_block]
  set inst [$pin instance]
  set db_inst [expr {$inst eq "NULL" ? "NULL" : [sta::sta_to_db_inst $inst]}]
  if {$db_inst eq "NULL"} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [$db_inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rank 0
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes slow] 0 19] {
  incr rank
  set cells {}
  set buffers 0
  set arithmetic 0
  set fanout 0
  set wire 0.0
  set sram ""
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set where [location $pin]
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $where 0] - [lindex $previous 0]) + abs([lindex $where 1] - [lindex $previous 1])}]
    }
    set previous $where
    set inst [$pin instance]
    if {$inst eq "NULL" || [sta::sta_to_db_inst $inst] eq "NULL"} {
      continue
    }
    set cell [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[get_property $inst is_memory]} {
      set sram $cell
    }
    if {[lsearch -exact $cells $cell] >= 0} {
      continue
    }
    lappend cells $cell
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
    }
    if {[regexp {^(FA|HA|MAJ|XOR|XNOR)} $master]} {
      incr arithmetic
    }
    if {[$pin is_driver]} {
      set net [$pin net]
      if {$net ne "NULL"} {
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} {
          set fanout $loads
        }
      }
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [format "worst %d %.1f %s -> %s cells %d buffers %d adder_cells %d fanout %d wire_um %.0f%s" \
    $rank [slack_ps $path] [get_full_name $start] [get_full_name $end] [llength $cells] $buffers $arithmetic \
    $fanout [expr {$wire / $dbu}] [expr {$sram ne "" ? " sram $sram" : ""}]]
}
close $report
puts "trial_paths: wrote $::env(PCA_REPORT)"
