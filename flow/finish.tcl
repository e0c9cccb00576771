set ::clock_tree_built 1
set corners {slow fast}
set modes {func shift}
source [file dirname [info script]]/open.tcl

if {[file exists $flow_dir/$level/finish.tcl]} {
  source $flow_dir/$level/finish.tcl
}

# hand-off netlist and abstract, and the database ahead of extraction, which drops the router's patches
write_verilog $::env(OUT)/$level.v
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef
source $flow_dir/save.tcl

# The kit has one set of extraction rules, so the three corners' files hold the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(OUT)/${level}_$corner.spef
}
read_spef $::env(OUT)/${level}_slow.spef
source $flow_dir/figures.tcl
