set here [file dirname [info script]]

# clocks
set core_period 977.1
set lane_period 2346.4
set ring_period 10000.0
set lane_clocks {}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    set name p${port}_lane${lane}_clk
    create_clock -name $name -period $lane_period [get_ports $name]
    lappend lane_clocks $name
  }
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 70 [get_clocks p*_lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

source $here/derates.sdc

# The register files have a typical view only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode holds the scan clock, controls and inputs low, so the clock muxes pass the functional
# clocks alone. The scan clock is held because the muxes keep a redundant term of both clocks, which the timer
# would otherwise follow. The scan flops still check SI whatever scan_en holds, so each chain's hops inside one
# clock stay timed here, and those between clocks are bounded at the end.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Fabric lanes, each against its own clock. A lane clock has no register at this level, only its partition's
# pin, so once the tree stands its data count from the clock's arrival at that pin, behind the lane clock mux.
foreach name $lane_clocks {
  set lane_clock [at_mean_arrival $name]
  if {[llength $lane_clock] == 2 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    regexp {^p([0-9]+)_(lane[0-9]+_clk)$} $name -> port pin
    lappend lane_clock -reference_pin [get_pins u_port$port/$pin]
  }
  set data [get_ports [string map {_clk _data*} $name]]
  set_input_delay {*}$lane_clock -max 1050 $data
  set_input_delay {*}$lane_clock -min 0 $data
}

# framers and the ends of the scan chains
set core [at_mean_arrival core_clk]
set south [get_ports {p*_tx_* scan_out*}]
set_output_delay {*}$core -max 490 $south
set_output_delay {*}$core -min 0 $south

# Ring. ring_in reaches no register at this level, only u_port0. Before the tree its budget counts from the clock.
# Once the tree stands it counts from the clock's arrival at u_port0's ring_clk pin, so that the hold at that pin
# is checked. The timer keeps one reference for each clock edge of a port, so the maximum counts from that pin too:
# 4,300 ps there is at least the 4,000 ps budget from the mean arrival at the top's ring registers while the tree
# from the pin to that mean stays under 300 ps (about 225 ps at SS).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set ring_reference [get_pins u_port0/ring_clk]
  # Read with the partitions' netlists, that pin is a module's, and the leaf load on its net inside stands in.
  if {[get_property $ring_reference is_hierarchical]} {
    foreach pin [get_pins -of_objects [get_nets u_port0/ring_clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        set ring_reference $pin
      }
    }
  }
  set_input_delay -clock ring_clk -reference_pin $ring_reference -max 4300 [get_ports ring_in_*]
  set_input_delay -clock ring_clk -reference_pin $ring_reference -min 0 [get_ports ring_in_*]
} else {
  set ring [at_mean_arrival ring_clk]
  set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
  set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
}
set ring [at_mean_arrival ring_clk]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# The core and ring resets are asynchronous and reach only their reset synchronizers here, and the lane resets only
# the partitions, which synchronize them. Their time to the first stage is bounded to the crossing budget and free
# of hold.
set resets [get_ports {core_rst_n ring_rst_n p*_lane*_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

source $here/ring_node.sdc
source $here/scan_lockups.sdc
