# The density limits steer global placement only. The legalizer takes any
# blockage as hard, so each becomes a soft one that repair and legalization can
# fill.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# scan_en port buffer
# buffer_ports skips an input under case analysis, and scan_en is held at 0 in
# mode func, so the port met the scan enables directly wherever the repair left
# no buffer on it. A port buffer like the other inputs' goes in at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_en] \
  -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
  -buffer_name scan_en_input_buffer -net_name scan_en_buffered

# input buffers at their pins
# Global placement leaves a port buffer beside its loads, so the long wire from
# the pin is driven from outside the block, where no repair can size it. The
# ports named here get their buffer at the pin before repair.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set named 0
  foreach pattern $::env(PCA_PIN_BUFFER_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set named 1
    }
  }
  set loads [[$bterm getNet] getITerms]
  if {!$named || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 960 "$moved port buffers moved to their pins"
