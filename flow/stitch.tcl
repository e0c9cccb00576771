source [file dirname [info script]]/open.tcl

source $flow_dir/scan_stitch.tcl

# Each chain reaches scan_out straight from its last flop, so every scan_out port gets a buffer of its own.
foreach port [get_ports $scan_out_port*] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -buffer_name scan_out_buffer -net_name scan_out_net
}
global_connect

# The lockup latches' hops have exceptions of their own, which need the latches in place.
read_constraints
source $flow_dir/check_setup.tcl

# scan_en and the long chain hops get buffers here, and the flops' new SI loads a second timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_verilog $::env(OUT)/$level.v
if {$level eq "csf_port"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
}

# placed timing and area, over all endpoints and by the clock that captures (bounded crossings apart)
estimate_parasitics -placement
proc class_of {end} {
  if {[$end is_path_delay]} {
    return max_delay
  }
  return [get_full_name [get_property $end endpoint_clock]]
}
set figures [dict create all {wns - tns 0.0 failing 0 hold -}]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    set key [expr {$side eq "max" ? "wns" : "hold"}]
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
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  foreach class [list all [class_of $end]] {
    dict set figures $class tns [expr {[dict get $figures $class tns] + [get_property $end slack]}]
    dict set figures $class failing [expr {[dict get $figures $class failing] + 1}]
  }
}
set rpt [open $::env(OUT)/placed.rpt w]
puts $rpt [format "%-12s %9s %11s %8s %9s" clock wns_ps tns_ps failing hold_ps]
dict for {class values} $figures {
  puts $rpt [format "%-12s %9s %11.2f %8d %9s" $class [dict get $values wns] [dict get $values tns] \
    [dict get $values failing] [dict get $values hold]]
}
close $rpt
report_design_area >> $::env(OUT)/placed.rpt
report_checks -path_delay max -format end -group_path_count 5 >> $::env(OUT)/placed.rpt
report_checks -path_delay max >> $::env(OUT)/placed.rpt

source $flow_dir/save.tcl
