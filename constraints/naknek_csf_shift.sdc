set here [file dirname [info script]]

# clock
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $here/derates.sdc

# The register files have a typical view only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every clock mux selects scan_clk, every synchronized reset is held inactive and the register files still, and
# scan_en is timed as data. The mux output no longer depends on the functional clocks, which are held low so
# that the timer does not follow the muxes' redundant term of both clocks.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports {core_clk ring_clk p*_lane*_clk}]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester budgets, 4 ns each way
source /opt/signoff/sdc.tcl

set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_mode" && ![string match *_clk [get_name $port]]} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
