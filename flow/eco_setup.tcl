source $::env(SCRIPTS_DIR)/load.tcl

# corners of sign-off
define_corners slow typical fast
foreach {corner files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                          fast $::env(BC_NLDM_LIB_FILES)] {
  foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(PCA_ECO_DATABASE)
# the flow's barred cells, HB delay cells among them
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics come from the routed wires, as at sign-off, and are read before
# the constraints, whose port budgets count from the clock arrivals. scan_en
# is left free, as in the flow's repairs, so that the shift paths are repaired
# in the same session.
proc read_timing {spef} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PCA_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

proc figures {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 2]
    puts $::report "$label $corner setup_wns_ps $setup hold_wns_ps $hold"
  }
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# register, SRAM and clock-gate clock pins at TT over the limit
proc slew_misses {limit} {
  set pins [concat [all_registers -clock_pins] \
              [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                 -filter "direction == input && name == CLK"]]
  set misses {}
  foreach pin $pins {
    set slew [pin_slew $pin typical]
    if {$slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew $pin]
    }
  }
  return $misses
}

# worst hold slack under the limit at each endpoint, over the corners
proc hold_ends {limit} {
  set ends {}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
                    -endpoint_path_count 1 -scenes $corner] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $corner $slack $pin]
      }
    }
  }
  return $ends
}

proc slvt_share {} {
  set counts {R 0 L 0 SL 0}
  set spares {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] &&
        [regexp {_ASAP7_75t_(R|L|SL)$} $master match flavour]} {
      dict incr counts $flavour
      if {[string match $::env(PCA_SPARE_PREFIX)* [$inst getName]]} {
        dict incr spares $flavour
      }
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set spare_total [expr {[dict get $spares R] + [dict get $spares L] + [dict get $spares SL]}]
  set logic_slvt [expr {[dict get $counts SL] - [dict get $spares SL]}]
  return [format "%.2f%% of %d standard cells, %.2f%% of %d without spares" \
    [expr {100.0 * [dict get $counts SL] / $total}] $total \
    [expr {100.0 * $logic_slvt / ($total - $spare_total)}] [expr {$total - $spare_total}]]
}

# endpoints and clock pins for the comparison before and after
proc endpoint_pins {} {
  set macros [get_cells -quiet -hierarchical -filter "is_memory == 1"]
  return [concat [all_registers -data_pins] \
            [get_pins -quiet -of_objects $macros -filter "direction == input && name != clk"] \
            [all_outputs]]
}

proc clock_pins {} {
  set macros [get_cells -quiet -hierarchical -filter "is_memory == 1"]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  return [concat [all_registers -clock_pins] \
            [get_pins -quiet -of_objects $macros -filter "name == clk"] \
            [get_pins -quiet -of_objects $gates -filter "name == CLK"]]
}

proc timing_snapshot {} {
  set snapshot {}
  foreach pin [endpoint_pins] {
    dict set snapshot end [get_full_name $pin] [get_property $pin slack_min]
  }
  foreach pin [clock_pins] {
    dict set snapshot clock [get_full_name $pin] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $snapshot
}
