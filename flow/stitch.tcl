source [file dirname [info script]]/open.tcl

source $flow_dir/scan_stitch.tcl
global_connect
source $flow_dir/check_setup.tcl

# scan_en and the long chain hops get buffers here
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_verilog $::env(OUT)/$level.v
if {$level eq "csf_port"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
  write_timing_model $::env(OUT)/$level.lib
}

# placed timing and area
estimate_parasitics -placement
set rpt $::env(OUT)/placed.rpt
report_worst_slack -max > $rpt
report_tns >> $rpt
report_design_area >> $rpt
report_checks -path_delay max -format end -group_path_count 5 >> $rpt

# The kit's scan flops time SI whatever scan_en holds, so the chains' hops between unrelated clocks show up
# in the functional mode. The second report leaves them out.
set scan_ends [get_ports $scan_out_port*]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_ends [get_pins [$inst getName]/SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend scan_ends [get_pins [$inst getName]/D]
  }
}
set_false_path -to $scan_ends
set rpt $::env(OUT)/placed_functional.rpt
report_worst_slack -max > $rpt
report_tns >> $rpt
report_checks -path_delay max -format end -group_path_count 5 >> $rpt

source $flow_dir/save.tcl
