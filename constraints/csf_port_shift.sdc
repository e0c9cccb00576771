set here [file dirname [info script]]

# The partition has no scan clock port. At the top every clock root selects scan_clk in this mode, so the
# one clock is created on all of the partition's clock ports.
set scan_period 10000.0
set clock_ports [get_ports {core_clk lane*_clk ring_clk}]
create_clock -name scan_clk -period $scan_period $clock_ports

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $here/derates.sdc

# At the top the two clocks of a crossing select scan_clk at their own roots, so their paths part at the scan
# port and differ by up to 66 ps at FF once derated (flat, route-10), which one ideal clock here never shows.
# The crossings' capture registers take that, and 10 ps more, as hold uncertainty, so that hold repair pads
# their inputs in the partition. An uncertainty set on a pin replaces the clock's at that pin for both checks,
# so the pins are given the clock's setup uncertainty as well.
source $here/registers.sdc
set crossing_captures [registers_named *meta* *u_ring_node*reg_write* *u_ring_node*reg_address* *u_ring_node*reg_wdata*]
set crossing_clock_pins [get_pins -of_objects $crossing_captures -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup 30 $crossing_clock_pins
set_clock_uncertainty -hold 84 $crossing_clock_pins

# Shift mode holds every synchronized reset inactive and the register files still, and times scan_en as data.
set_case_analysis 1 [get_ports scan_mode]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, half the period each way
source /opt/signoff/sdc.tcl

set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_mode"} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan -max [expr {$scan_period / 2}] $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max [expr {$scan_period / 2}] [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
