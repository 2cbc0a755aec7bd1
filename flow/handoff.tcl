# usage: openroad -no_splash -threads 4 -exit flow/handoff.tcl
# PCA_VIEW (lef, verilog, slow, fast or typical), PCA_DATABASE and PCA_HANDOFF (the output folder) come from the
# environment, and the corners also need PCA_SDC.
set view $::env(PCA_VIEW)
set database $::env(PCA_DATABASE)
set handoff $::env(PCA_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "handoff: FAIL $::view: $message"
  exit 1
}

if {![file readable $database]} { fail "cannot read $database" }
read_db $database
set block [ord::get_db_block]

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/pca.lef

  set obstructions {}
  set text [read [set channel [open $handoff/pca.lef]]]
  close $channel
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obs_text]} { fail "no obstructions in $handoff/pca.lef" }
  foreach line [split $obs_text "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} { continue }
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # every SRAM lies under an obstruction on each layer of its own LEF
  set units [$block getDbUnitsPerMicron]
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    incr macros
    set layers {}
    foreach box [$master getObstructions] { dict set layers [[$box getTechLayer] getName] 1 }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
    set bbox [$inst getBBox]
    set x0 [expr {double([$bbox xMin]) / $units}]
    set y0 [expr {double([$bbox yMin]) / $units}]
    set x1 [expr {double([$bbox xMax]) / $units}]
    set y1 [expr {double([$bbox yMax]) / $units}]
    foreach layer [dict keys $layers] {
      set covered 0
      foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} { set covered 1 }
      }
      if {!$covered} { fail "[$inst getName] is not covered on $layer" }
    }
    puts "[$inst getName] ([$master getName]) covered on [lsort [dict keys $layers]]"
  }
  if {$macros == 0} { fail "no macros in $database" }
  puts "handoff: $macros macros covered in $handoff/pca.lef"
  exit 0
}

# netlist without fill, tap and decap cells
if {$view eq "verilog"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $handoff/pca.v
  exit 0
}

# timing view of one corner
source [file join [file dirname [info script]] .. scripts read_views.tcl]
set pvt [dict get {slow SS fast FF typical TT} $view]
read_corner_liberty $platform $pvt

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { fail "$database has no routed signal nets to extract" }

# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/pca_$view.spef
read_spef $handoff/pca_$view.spef

# The constraints are read after the parasitics, because the port budgets are taken from the clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(PCA_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name pca_$view -cell_name pca_top $handoff/pca_$view.lib
