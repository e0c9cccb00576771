source [file dirname [file normalize [info script]]]/design.tcl

proc class_of {end} {
  if {[$end is_path_delay]} {
    return max_delay
  }
  set clock [get_property $end endpoint_clock]
  if {$clock eq "NULL" || $clock eq {}} {
    return unclocked
  }
  return [get_full_name $clock]
}

proc worst {figures class key slack} {
  if {![dict exists $figures $class]} {
    dict set figures $class {setup - tns 0.0 failing 0 hold -}
  }
  set old [dict get $figures $class $key]
  if {$old eq "-" || $slack < $old} {
    dict set figures $class $key $slack
  }
  return $figures
}

# worst setup and hold of each capturing clock, and the setup total
set figures [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set figures [worst $figures [class_of $end] setup [get_property $end slack]]
}
foreach end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set figures [worst $figures [class_of $end] hold [get_property $end slack]]
}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
  set class [class_of $end]
  dict set figures $class tns [expr {[dict get $figures $class tns] + [get_property $end slack]}]
  dict set figures $class failing [expr {[dict get $figures $class failing] + 1}]
}
if {![dict size $figures]} {
  error "no timed path at all"
}

# hold between registers of one partition, which a partition's own run also sees
proc inside_hold {prefix} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {$registers eq {}} {
    error "no register under '$prefix'"
  }
  set slack {}
  foreach end [find_timing_paths -path_delay min -from $registers -to $registers -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    if {$slack eq {} || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq {}} {
    error "no hold path between the registers under '$prefix'"
  }
  return $slack
}

set name ${mode}/${corner}
set report [open $out_dir/timing_${level}_${mode}_${corner}.rpt w]
puts $report "$level, $mode mode, $corner corner, [expr {$partitions ne {} ? "flat over [llength $partitions] partitions" : "alone"}]"
puts $report [format "%-14s %10s %12s %8s %9s" clock wns_ps tns_ps failing hold_ps]
dict for {class values} [lsort -stride 2 -index 0 $figures] {
  set line [format "%-14s %10s %12.1f %8d %9s" $class \
    [expr {[dict get $values setup] eq "-" ? "-" : [format %.1f [dict get $values setup]]}] \
    [dict get $values tns] [dict get $values failing] \
    [expr {[dict get $values hold] eq "-" ? "-" : [format %.1f [dict get $values hold]]}]]
  puts $report $line
  puts $line
}

# A partition alone gives its inside hold to compare with, and judges nothing itself.
if {$partitions eq {}} {
  set alone [inside_hold {}]
  puts $report [format "inside_hold %.1f" $alone]
  puts [format "inside hold %.1f ps" $alone]
  close $report
  exit 0
}

set alone {}
set alone_file [open $::env(ALONE_REPORT)]
regexp {\ninside_hold (\S+)} [read $alone_file] -> alone
close $alone_file
if {$alone eq {}} {
  error "no inside_hold in $::env(ALONE_REPORT)"
}
puts $report ""
puts $report [format "%-10s %12s %12s %12s" partition flat_hold_ps alone_hold_ps flat_minus_alone]
set inside [dict create]
foreach instance $partitions {
  set flat [inside_hold $instance/]
  dict set inside $instance $flat
  set line [format "%-10s %12.1f %12.1f %12.1f" $instance $flat $alone [expr {$flat - $alone}]]
  puts $report $line
  puts $line
}
close $report

dict for {class values} $figures {
  if {$class eq "unclocked"} {
    continue
  }
  foreach {key side} {setup setup hold hold} {
    if {[dict get $values $key] ne "-"} {
      check flat_$side/$name/$class [format %.1f [dict get $values $key]] >=0
    }
  }
}
dict for {instance flat} $inside {
  check flat_hold_inside/$name/$instance [format %.1f $flat] >=0
}
finish
