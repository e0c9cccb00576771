# Figures of a stage in each scene (mode and corner): slack by the clock that captures (bounded crossings apart),
# the clock arrival at the registers (mean of early and late, clock gates left out) and the cell area.
set stage [file tail $::env(OUT)]
set figures_file $::env(OUT)/$stage.rpt

proc class_of {end} {
  if {[$end is_path_delay]} {
    return max_delay
  }
  return [get_full_name [get_property $end endpoint_clock]]
}

set rpt [open $figures_file w]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  set figures [dict create all {wns - tns 0.0 failing 0 hold -}]
  foreach side {max min} {
    set key [expr {$side eq "max" ? "wns" : "hold"}]
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100 -endpoint_path_count 1] {
      foreach class [list all [class_of $end]] {
        if {![dict exists $figures $class]} {
          dict set figures $class {wns - tns 0.0 failing 0 hold -}
        }
        set slack [get_property $end slack]
        if {[dict get $figures $class $key] eq "-" || $slack < [dict get $figures $class $key]} {
          dict set figures $class $key [format %.2f $slack]
        }
      }
    }
  }
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    foreach class [list all [class_of $end]] {
      dict set figures $class tns [expr {[dict get $figures $class tns] + [get_property $end slack]}]
      dict set figures $class failing [expr {[dict get $figures $class failing] + 1}]
    }
  }
  puts $rpt "slack in scene $scene"
  puts $rpt [format "%-12s %9s %11s %8s %9s" clock wns_ps tns_ps failing hold_ps]
  dict for {class values} $figures {
    puts $rpt [format "%-12s %9s %11.2f %8d %9s" $class [dict get $values wns] [dict get $values tns] \
      [dict get $values failing] [dict get $values hold]]
  }
  puts $rpt ""
}

# The mean of the early and late arrival at each rising-edge register of a clock. Clock gates are no registers
# here, since their output is a clock.
proc sink_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

# All the trees carry the one scan clock in shift mode, so their common spread is given too.
puts $rpt "clock arrival at the registers"
puts $rpt [format "%-12s %-7s %7s %9s %9s %9s %9s" clock corner sinks first_ps last_ps mean_ps spread_ps]
foreach corner $corners {
  set every {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set times [sink_arrivals $clock $corner]
    if {![llength $times]} {
      continue
    }
    lappend every {*}$times
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    puts $rpt [format "%-12s %-7s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $first $last \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$last - $first}]]
  }
  set first [tcl::mathfunc::min {*}$every]
  set last [tcl::mathfunc::max {*}$every]
  puts $rpt [format "%-12s %-7s %7d %9.1f %9.1f %9.1f %9.1f" "all" $corner [llength $every] $first $last \
    [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [expr {$last - $first}]]
}
puts $rpt ""
close $rpt
report_design_area >> $figures_file
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5 >> $figures_file
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5 >> $figures_file
}
report_checks -path_delay max -scenes [lindex $corners 0] >> $figures_file
report_checks -path_delay min -scenes [lindex $corners end] >> $figures_file
puts [exec sed -n {1,/^Design area/p} $figures_file]
