read_db $::env(PCA_METAL_BASE)/6_final.odb
set block [ord::get_db_block]
set spare_prefix $::env(PCA_SPARE_PREFIX)
set report [open $::env(REPORTS_DIR)/6_metal_apply.txt w]

proc fail {number line message} {
  utl::error FLW 970 "patch line $number: $message ($line)"
}

# patch lines, in the order net, disconnect, connect
set order {net 0 disconnect 1 connect 2}
set fields_of {net 2 disconnect 4 connect 4}
set changes {}
set spares {}
set wanted {}
set stage 0
set number 0
set channel [open $::env(PCA_METAL_PATCH)]
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^# spare (\S+) (\S+) } $line match name master]} {
    lappend spares [list $number $line $name $master]
    dict set wanted inst $name 1
    continue
  }
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line " "]
  set kind [lindex $fields 0]
  if {![dict exists $order $kind] || [llength $fields] != [dict get $fields_of $kind] || "" in $fields} {
    fail $number $line "not a patch line"
  }
  if {[dict get $order $kind] < $stage} {
    fail $number $line "$kind after a later kind of line"
  }
  set stage [dict get $order $kind]
  lappend changes [list $number $line {*}$fields]
  if {$kind eq "net"} {
    dict set wanted net [lindex $fields 1] 1
  } else {
    dict set wanted inst [lindex $fields 1] 1
    dict set wanted net [lindex $fields 3] 1
  }
}
close $channel
if {![llength $changes]} {
  utl::error FLW 971 "no changes in $::env(PCA_METAL_PATCH)"
}

# The patch names carry no escapes, where odb writes a bracket as \[, so
# objects are looked up by their names without backslashes.
proc plain {name} {
  string map {\\ {}} $name
}
set found {inst {} net {}}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $wanted inst $name]} {
    dict lappend found inst $name $inst
  }
}
foreach net [$block getNets] {
  set name [plain [$net getName]]
  if {[dict exists $wanted net $name]} {
    dict lappend found net $name $net
  }
}
proc lookup {kind name number line} {
  if {![dict exists $::found $kind $name]} {
    return NULL
  }
  set objects [dict get $::found $kind $name]
  if {[llength $objects] > 1} {
    fail $number $line "$kind $name matches [llength $objects] names in the database"
  }
  return [lindex $objects 0]
}

set used {}
foreach spare $spares {
  lassign $spare number line name master
  set inst [lookup inst $name $number $line]
  if {$inst eq "NULL"} {
    fail $number $line "no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail $number $line "$name is a [[$inst getMaster] getName]"
  }
  if {![dict exists $used $name]} {
    puts $report "spare $name $master"
  }
  dict set used $name 1
}

# Only spares and their tie nets carry dont_touch. It is cleared where the
# patch touches them, and the tie nets get it back afterwards, since they still
# hold the unused inputs.
set cleared_insts {}
set cleared_nets {}
proc allow_change {object kind number line} {
  if {![$object isDoNotTouch]} {
    return
  }
  if {![string match $::spare_prefix* [$object getName]]} {
    fail $number $line "$kind [$object getName] is dont_touch and not a spare"
  }
  $object setDoNotTouch 0
  if {$kind eq "inst"} {
    dict set ::cleared_insts [$object getName] 1
  } else {
    dict set ::cleared_nets [$object getName] 1
  }
}

proc signal_pin {inst pin number line} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail $number $line "[$inst getName] has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail $number $line "$pin is a supply pin"
  }
  return $iterm
}

set patch_nets {}
set created {}
set freed_inputs {}
foreach change $changes {
  lassign $change number line kind first second third
  switch $kind {
    net {
      if {![string match m14_* $first]} {
        fail $number $line "a new net's name starts with m14_"
      }
      if {[lookup net $first $number $line] ne "NULL" || [dict exists $created $first]} {
        fail $number $line "net $first exists"
      }
      dict set created $first [odb::dbNet_create $block $first]
      dict set patch_nets $first [dict get $created $first]
    }
    disconnect {
      set inst [lookup inst $first $number $line]
      if {$inst eq "NULL"} {
        fail $number $line "no instance $first"
      }
      set iterm [signal_pin $inst $second $number $line]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail $number $line "$first/$second is on no net"
      }
      if {[plain [$net getName]] ne $third} {
        fail $number $line "$first/$second is on [plain [$net getName]]"
      }
      allow_change $inst inst $number $line
      allow_change $net net $number $line
      $iterm disconnect
      dict set patch_nets [$net getName] $net
      if {[$iterm isInputSignal]} {
        dict set freed_inputs [list $first $second] [list $number $line $iterm]
      }
    }
    connect {
      set inst [lookup inst $first $number $line]
      if {$inst eq "NULL"} {
        fail $number $line "no instance $first"
      }
      set iterm [signal_pin $inst $second $number $line]
      if {[$iterm getNet] ne "NULL"} {
        fail $number $line "$first/$second is on [plain [[$iterm getNet] getName]]"
      }
      if {[dict exists $created $third]} {
        set net [dict get $created $third]
      } else {
        set net [lookup net $third $number $line]
      }
      if {$net eq "NULL"} {
        fail $number $line "no net $third"
      }
      allow_change $inst inst $number $line
      allow_change $net net $number $line
      $iterm connect $net
      dict set patch_nets [$net getName] $net
    }
  }
}

# an input that leaves its net must join another
dict for {pin entry} $freed_inputs {
  lassign $entry number line iterm
  if {[$iterm getNet] eq "NULL"} {
    fail $number $line "input [join $pin /] is left open"
  }
}

foreach name [dict keys $cleared_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts $report "dont_touch_cleared_insts [dict keys $cleared_insts]"
puts $report "dont_touch_restored_nets [dict keys $cleared_nets]"

# one driver on every patch net that has loads
dict for {name net} $patch_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers)} {
    utl::error FLW 972 "[plain $name] has $drivers drivers and $loads loads after the patch"
  }
  if {!$loads} {
    utl::warn FLW 973 "[plain $name] has no loads after the patch"
  }
  puts $report "net [plain $name] drivers $drivers loads $loads"
}

# only the patch nets lose their wires
dict for {name net} $patch_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open $::env(RESULTS_DIR)/6_metal_nets.txt w]
foreach name [lsort [dict keys $patch_nets]] {
  puts $channel $name
}
close $channel
puts $report "patch_lines [llength $changes] spares [dict size $used] patch_nets [dict size $patch_nets]"
close $report
utl::info FLW 974 "[llength $changes] patch lines applied, [dict size $patch_nets] patch nets"

write_db $::env(RESULTS_DIR)/6_metal_patched.odb

# The DEF reader rejects the soft partial placement blockages that the writer
# gives, and the router needs none, so the DEF for its session goes without.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $::env(RESULTS_DIR)/6_metal_patched.def
