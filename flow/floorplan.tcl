source [file dirname [info script]]/open.tcl
source $flow_dir/check_setup.tcl

source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/pins.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getBPins] eq {}} {
    error "pins: port [$bterm getName] has no place on the floorplan"
  }
}
if {[file exists $flow_dir/$level/macros.tcl]} {
  source $flow_dir/$level/macros.tcl
}
source $flow_dir/taps.tcl
source $flow_dir/scan_swap.tcl

source $flow_dir/save.tcl
