set block [ord::get_db_block]
set failures {}

# constraints as written, read again so that unmatched names are reported
tee -variable sdc_log -quiet [list read_sdc $::env(PCA_SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-[0-9]+} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

tee -variable setup_log -quiet {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# The shift constraints are read for their names only, on top of the
# functional ones.
tee -variable shift_log -quiet [list read_sdc $::env(PCA_SHIFT_SDC_FILE)]
foreach line [split $shift_log "\n"] {
  if {[regexp {STA-[0-9]+} $line]} {
    lappend failures "shift sdc: [string trim $line]"
  }
}

# SRAMs placed inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro: $name is turned by 90 degrees ([$inst getOrient])"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# every supply pin on a supply net of its kind, buffers from timing-driven
# placement included
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "supply: [expr {$unconnected - 20}] more supply pins are not connected"
}
# Cells are not on their rows before legalization, so only the grid itself is
# checked here and each cell's connection after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} grid_error]} {
    lappend failures "supply: $net grid check failed: $grid_error"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "placement check: $failure"
  }
  utl::error FLW 921 "placement check failed with [llength $failures] findings"
}
utl::info FLW 922 "placement check passed: constraints, [llength $placed] SRAMs and supply pins"
