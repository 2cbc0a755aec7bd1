# usage: openroad -no_splash -threads 4 -exit flow/handoff.tcl
# PCA_VIEW (lef or verilog), PCA_DATABASE, PCA_HANDOFF (the views) and PCA_WORK come from the environment.
set view $::env(PCA_VIEW)
set database $::env(PCA_DATABASE)
set handoff $::env(PCA_HANDOFF)
set work $::env(PCA_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "handoff: FAIL $::view: $message"
  exit 1
}

if {![file readable $database]} { fail "cannot read $database" }
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

  # every routing layer that carries a wire is obstructed
  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  set segments [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $segments} { dict set used [[$decoder getLayer] getName] 1 }
    }
  }
  foreach layer [lsort [dict keys $used]] {
    if {![dict exists $obstructions $layer]} { fail "$layer carries wires but has no obstruction" }
  }
  puts "handoff: wires on [lsort [dict keys $used]], each obstructed"

  # every SRAM lies under an obstruction on each layer of its own LEF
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

# netlists, with the physical cells for LVS and without them for simulation and STA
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
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr count }
  }
  if {$count == 0} { fail "no tap, fill or decap cells in $database" }
  write_verilog -include_pwr_gnd $handoff/pca_lvs.v
  write_verilog -remove_cells $physical $handoff/pca.v
  puts "handoff: [llength [$block getInsts]] instances in pca_lvs.v, $count of them physical only and left out of pca.v"
  exit 0
}

fail "unknown view $view"
