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
