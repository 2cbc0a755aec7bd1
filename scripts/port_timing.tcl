# Figures per data port in ps, late and early, that leave the port budgets out: at an input the arrival that
# leaves zero setup or hold slack, at an output the arrival of the data. The flat design and its timing model
# give the same figure where their arcs agree. Works in openroad and sta.
proc write_port_timing {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
  }
  set channel [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name] || $direction ni {input output}} { continue }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set smaller [expr {($direction eq "input") == ($delay eq "max")}]
      set figure ""
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        if {$direction eq "input"} {
          set start [[[$end path] start_path] arrival]
          set value [expr {$delay eq "max" ? $start + [$end slack] : $start - [$end slack]}]
        } else {
          set value [[$end path] arrival]
        }
        set value [expr {$value * 1e12}]
        if {$figure eq "" || ($smaller ? $value < $figure : $value > $figure)} { set figure $value }
      }
      if {$figure eq ""} {
        puts $channel "$name $direction $delay none"
      } else {
        puts $channel [format "%s %s %s %.2f" $name $direction $delay $figure]
      }
    }
  }
  close $channel
}
