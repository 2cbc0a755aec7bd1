# usage: PCA_DATABASE=ODB PCA_ACTIVITY=TCL [PCA_SPEF=SPEF] [PCA_SWAPS=REPORT] [PCA_DESIGN=JSON] PCA_POWER=TSV openroad -exit scripts/stage_power.tcl
# Power of each instance at TT with the pin activity of a workload simulation
# (the activity.tcl that sign-off's activity step writes), on any stage's
# database, to judge a lever before routing. Without PCA_SPEF the wires are
# estimated from placement. PCA_SWAPS names an ECO report whose "swapped"
# lines are applied first, with the wires as they were.
foreach name {PCA_DATABASE PCA_ACTIVITY PCA_POWER} {
  if {![info exists ::env($name)]} {
    puts "stage_power: FAIL $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $platform/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
  }
}
# the design file's SRAMs, typical view only
set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch {exec $root/flow/design_files.py $root --macros} macros] || [llength $macros] == 0} {
  puts "stage_power: FAIL no macro masters from the design file: $macros"
  exit 1
}
foreach macro $macros {
  read_liberty $platform/$macro.lib
}
read_db $::env(PCA_DATABASE)
if {[info exists ::env(PCA_SWAPS)]} {
  set swaps 0
  set report [open $::env(PCA_SWAPS)]
  while {[gets $report line] >= 0} {
    if {[regexp {^swapped (\S+) (\S+) -> (\S+)$} $line match name old new]} {
      set inst [[ord::get_db_block] findInst $name]
      set master [[ord::get_db] findMaster $new]
      if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
        puts "stage_power: FAIL cannot apply: $line"
        exit 1
      }
      $inst swapMaster $master
      incr swaps
    }
  }
  close $report
  puts "stage_power: $swaps swaps applied"
}
if {[info exists ::env(PCA_SPEF)]} {
  # the extractor's divider, or hierarchical net names find no parasitics
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PCA_SPEF)] 1]
  read_spef $::env(PCA_SPEF)
  sta::set_path_divider /
} else {
  # the flow's own estimate, clock wires on M5 as in the tree stage
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

namespace eval ::so {}
source $::env(PCA_ACTIVITY)

set table [open $::env(PCA_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unannotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table
puts [format "stage_power: %d pins, %d without workload activity (%.2f%%)" $pins $unannotated \
        [expr {100.0 * $unannotated / max($pins, 1)}]]
