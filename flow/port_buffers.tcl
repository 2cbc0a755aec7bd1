source [file join [file dirname [info script]] resize_prepare.tcl]

# port buffers of a stated master
# buffer_ports gives every input the smallest buffer, and the repairs did not
# size m_axis_tready's up although it drives the port's whole fan-out
# (PCA_PORT_BUFFER_MASTERS, port pattern and master).
set sized 0
foreach entry $::env(PCA_PORT_BUFFER_MASTERS) {
  lassign [split $entry :] pattern master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no master $master_name for the port buffers of $pattern"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 963 "[$bterm getName] has no single port buffer to size"
    }
    [[lindex $loads 0] getInst] swapMaster $master
    incr sized
  }
}
utl::info FLW 961 "$sized port buffers sized"
