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

# timing on the extracted wires of the routed layout, read back as the finish stage reads them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/${level}_routed.spef
read_spef $::env(OUT)/${level}_routed.spef
report_worst_slack -max
report_worst_slack -min

# Setup and hold are repaired on the global routes, and some hold paths come out up to 30 ps shorter in the
# sign-off's extraction than in the router's. Both are repaired again here on the extracted detailed routes,
# hold with a margin for that difference.
global_route -congestion_iterations 50
global_route -start_incremental
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# The nets of every new, moved or resized cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(OUT)/eco_drc.rpt -verbose 1
set report [open $::env(OUT)/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  write_def $::env(OUT)/${level}_unfinished.def
  error "eco: $violations violations are left, see $::env(OUT)/eco_drc.rpt"
}
source $flow_dir/save.tcl

# figures on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/${level}_eco.spef
read_spef $::env(OUT)/${level}_eco.spef
source $flow_dir/figures.tcl
set rpt [open $figures_file a]
puts $rpt "eco: [dict size $touched] nets routed again"
puts $rpt "detailed route: $violations violations"
close $rpt
