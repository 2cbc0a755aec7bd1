# shared by the own checks and the hand-off views; each caller defines fail

set ::view_root [file dirname [file dirname [file normalize [info script]]]]

# SRAM masters from the design file that PCA_DESIGN names
proc design_macros {} {
  if {[catch {exec $::view_root/flow/design_files.py $::view_root --macros} macros] || [llength $macros] == 0} {
    fail "no macro masters from the design file: $macros"
  }
  return $macros
}

proc read_layout {platform database} {
  if {![file readable $database]} { fail "cannot read $database" }
  if {[string match *.def $database]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach macro [design_macros] { read_lef $platform/lef/$macro.lef }
    read_def $database
  } else {
    read_db $database
  }
}

proc read_corner_liberty {platform pvt} {
  foreach flavour {RVT LVT SLVT} {
    foreach library [list AO_${flavour}_${pvt}_nldm_211120.lib.gz INVBUF_${flavour}_${pvt}_nldm_220122.lib.gz \
        OA_${flavour}_${pvt}_nldm_211120.lib.gz SIMPLE_${flavour}_${pvt}_nldm_211120.lib.gz SEQ_${flavour}_${pvt}_nldm_220123.lib] {
      if {![file readable $platform/lib/NLDM/asap7sc7p5t_$library]} { fail "cannot read asap7sc7p5t_$library" }
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  # the SRAMs have a typical view only
  foreach macro [design_macros] { read_liberty $platform/lib/NLDM/$macro.lib }
}

# returns how the parasitics were obtained
proc read_parasitics {platform database} {
  set spef [expr {[info exists ::env(PCA_SPEF)] ? $::env(PCA_SPEF) : "[file rootname $database].spef"}]
  if {[file readable $spef]} {
    read_spef $spef
    return "extracted ($spef)"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

# the routed layout at one corner, with its extraction and constraints; returns SS, TT or FF
proc read_timed_layout {platform corner} {
  foreach path [list $::env(PCA_SDC) $::env(PCA_SPEF)] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  read_layout $platform $::env(PCA_DATABASE)
  set pvt [dict get {slow SS typical TT fast FF} $corner]
  read_corner_liberty $platform $pvt
  read_spef $::env(PCA_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(PCA_SDC)
  set_propagated_clock [all_clocks]
  return $pvt
}
