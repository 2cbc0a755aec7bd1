# The tree is routed on M5 and above, so its wires are estimated there. The
# platform's default clock wire has 51 ohm/um against 19 on M5.
set_wire_rc -clock -layer M5

# Each clock gate drives a whole unit's subtree, and the kit's smallest gate
# set the deepest branch of the tree. The SLVT x4 gate takes about 20 ps off
# the insertion delay.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well apart from their registers. Their clock pins are taken off the
# clock nets here and hung on the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 941 "[expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off for the tree"

# The port's driver sees only this buffer, which drives the 100 um up to the
# tree's root. Unbuffered, that wire took 94 ps at SS.
set block [ord::get_db_block]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets clk] \
  -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
  -buffer_name clk_input_buffer -net_name clk_buffered
# the tree builder skips a net that a timing buffer already drives
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  [$iterm getInst] setSourceType NETLIST
}
detailed_placement
