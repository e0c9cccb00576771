source [file dirname [file normalize [info script]]]/design.tcl

# Skew and insertion need the tree's delays, also on a placement that is otherwise timed with ideal clocks.
set_propagated_clock [all_clocks]

set sram_cells {}
if {[info exists sram_master]} {
  set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master" *]
  if {$sram_cells eq {}} {
    error "no $sram_master cell"
  }
}

# clock pins of the edge-triggered registers of a clock, macros apart
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_pins {clock} {
  global sram_cells
  set pins {}
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $clock] in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# late and early arrivals of the rising edge, from the clock's port; skew is the wider spread of the two
proc spread {clock pins} {
  if {$pins eq {}} {
    error "no clock pin of [get_full_name $clock] in this group"
  }
  set port [lindex [get_property $clock sources] 0]
  set figures {}
  foreach side {max min} {
    set origin [get_property $port arrival_${side}_rise]
    set times {}
    foreach pin $pins {
      set time [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $time]} {
        error "no $side arrival at [get_full_name $pin]"
      }
      lappend times [expr {$time - $origin}]
    }
    dict set figures $side [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  lassign [dict get $figures max] late_first late_last
  lassign [dict get $figures min] early_first early_last
  return [dict create sinks [llength $pins] first $early_first last $late_last \
    skew [expr {max($late_last - $late_first, $early_last - $early_first)}]]
}

set report [open $out_dir/clocks_${level}_${corner}.rpt w]
puts $report "$level, $corner corner, [expr {$partitions ne {} ? "flat" : "alone"}], arrivals from the clock's port in ps"
puts $report [format "%-16s %-10s %7s %10s %10s %8s" clock group sinks first_ps last_ps skew_ps]
proc row {clock group figures} {
  global report
  set line [format "%-16s %-10s %7d %10.1f %10.1f %8.1f" $clock $group [dict get $figures sinks] \
    [dict get $figures first] [dict get $figures last] [dict get $figures skew]]
  puts $report $line
  puts $line
}

if {$partitions eq {}} {
  # each domain of the partition; core_clk keeps half of the block's skew for the trunk and the top
  set results {}
  foreach clock [all_clocks] {
    set pins [register_pins $clock]
    if {$pins eq {}} {
      continue
    }
    set name [get_full_name $clock]
    set figures [spread $clock $pins]
    row $name all $figures
    lappend results $name [dict get $figures skew]
  }
  close $report
  foreach {name skew} $results {
    check skew/$corner/$name [format %.1f $skew] <=[expr {$name eq "core_clk" ? $partition_core_skew : $partition_skew}]
  }
} else {
  # core_clk over the whole block, the register files included; each lane clock within its partition
  set results {}
  foreach clock [all_clocks] {
    set pins [register_pins $clock]
    if {$pins eq {}} {
      continue
    }
    set name [get_full_name $clock]
    if {$name eq "core_clk"} {
      set srams [sram_pins $clock]
      if {[llength $srams] != 2 * [llength $sram_cells]} {
        error "core_clk reaches [llength $srams] register file clock pins"
      }
      set figures [spread $clock [concat $pins $srams]]
      row $name block $figures
      lappend results skew/$corner/$name [dict get $figures skew] <=$block_core_skew
      lappend results insertion/$corner/$name [dict get $figures last] <=$insertion_limit
    } elseif {[regexp {^p[0-9]+_lane[0-9]+_clk$} $name]} {
      set figures [spread $clock $pins]
      row $name partition $figures
      lappend results skew/$corner/$name [dict get $figures skew] <=$partition_skew
      lappend results insertion/$corner/$name [dict get $figures last] <=$insertion_limit
    } else {
      row $name block [spread $clock $pins]
    }
  }
  close $report
  foreach {name figure limit} $results {
    check $name [format %.1f $figure] $limit
  }
}
finish
