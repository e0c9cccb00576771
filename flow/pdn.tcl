source [file dirname [info script]]/open.tcl

source $flow_dir/$level/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source $flow_dir/save.tcl
