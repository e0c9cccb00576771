source [file dirname [info script]]/open.tcl

global_placement -timing_driven -density $place_density

source $flow_dir/save.tcl
