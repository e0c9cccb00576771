set ::clock_tree_built 1
set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/open.tcl
if {[file exists $flow_dir/$level/budgets.tcl]} {
  source $flow_dir/$level/budgets.tcl
}

# the router's own repair settings, from tools.mk
eval $::env(REPAIR_SETTINGS)

if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# Global routing stops the stage where an edge needs more tracks than it has. Edges over the capacity less the
# adjustments pass, and their count goes into the figures.
global_route -congestion_iterations 50 -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on the global routes, which are brought up to date after it
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# fillers ahead of the detailed route, so that it sees their shapes
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1
set report [open $::env(OUT)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  write_def $::env(OUT)/${level}_unfinished.def
  error "route: $violations violations are left, see $::env(OUT)/route_drc.rpt"
}
source $flow_dir/save.tcl

# figures on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/${level}_routed.spef
read_spef $::env(OUT)/${level}_routed.spef
source $flow_dir/figures.tcl
set rpt [open $figures_file a]
foreach file {congestion congestion_repaired} {
  set report [open $::env(OUT)/$file.rpt]
  puts $rpt "$file: [regexp -all -line {^violation type} [read $report]] gcell edges at or over capacity"
  close $report
}
puts $rpt "detailed route: $violations violations"
close $rpt
