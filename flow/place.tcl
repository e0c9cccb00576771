source [file dirname [info script]]/open.tcl

# Pipeline registers placed by the level hold their sites through global placement, and are free again
# for the repair and legalization.
set held_cells {}
if {[file exists $flow_dir/$level/pipes.tcl]} {
  source $flow_dir/$level/pipes.tcl
}

global_placement -timing_driven -density $place_density
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# repair on placement wires
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

# legal sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

source $flow_dir/save.tcl
