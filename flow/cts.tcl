set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/open.tcl

source $flow_dir/$level/clock_tree.tcl

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
read_constraints $::env(SHIFT_SDC) -mode shift
if {[file exists $flow_dir/$level/budgets.tcl]} {
  source $flow_dir/$level/budgets.tcl
}

# the router's own repair settings, from tools.mk
eval $::env(REPAIR_SETTINGS)

# setup at the slow corner and hold at the fast one, in both modes, on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
# Only the ends that miss the margin are padded. By default the repair also pads those that meet it narrowly,
# which took thousands of cells at each level.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

source $flow_dir/figures.tcl
source $flow_dir/save.tcl
