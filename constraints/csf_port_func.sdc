set here [file dirname [info script]]
source $here/registers.sdc

# clocks
set core_period 977.1
set lane_period 2346.4
set ring_period 10000.0
set lanes {0 1 2 3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 70 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

source $here/derates.sdc

# Functional mode holds the scan controls and inputs low. The scan flops still check SI whatever scan_en holds,
# so each chain's hops inside one clock stay timed here, and those between clocks are bounded at the end.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# engine buses, registered on both sides: half the period each
set core [at_mean_arrival core_clk]
set core_inputs [get_ports param_*]
set_input_delay {*}$core -max [expr {$core_period / 2}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# The core reset leaves the top's last reset stage, which stands at this pin (doc/plan.rst, Floorplan), and here
# steers the elastic buffers' read side through several gates before their registers, so it takes most of the
# period on this side.
set_input_delay {*}$core -max 250 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# framer and the ends of the scan chains, behind the south strip's port buffers
set south [get_ports {tx_* scan_out*}]
set_output_delay {*}$core -max 590 $south
set_output_delay {*}$core -min 0 $south

# fabric lanes, behind the north strip's port buffers
foreach lane $lanes {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 1150 [get_ports lane${lane}_data*]
  set_input_delay {*}$lane_clock -min 0 [get_ports lane${lane}_data*]
}

# ring hops, registered on both sides: half the period each
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -max [expr {$ring_period / 2}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {$ring_period / 2}] [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# The lane resets are asynchronous and reach only their reset synchronizers, so their time to the first stage is
# bounded to the crossing budget and free of hold.
set lane_resets [get_ports lane*_rst_n]
set_max_delay 900 -ignore_clock_latency -from $lane_resets
set_false_path -hold -from $lane_resets

# The Gray pointers of the elastic buffers change one bit a step and cross through two-stage synchronizers, so
# each bus is bounded launch to capture and free of hold.
set write_gray [registers_named *write_gray*]
set write_sync [registers_named *u_write_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync
set read_gray [registers_named *read_gray*]
set read_sync [registers_named *u_read_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# The read side's clear request, its echo and the overflow toggle are single bits into two-stage synchronizers.
set clearing [registers_named *read_clearing*]
set clear_sync [registers_named *u_clear_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $clearing -to $clear_sync
set_false_path -hold -from $clearing -to $clear_sync
set echo [registers_named *clear_echo*]
set echo_sync [registers_named *u_echo_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $echo -to $echo_sync
set_false_path -hold -from $echo -to $echo_sync
set overflow [registers_named *overflow_toggle*]
set overflow_sync [registers_named *u_overflow_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $overflow -to $overflow_sync
set_false_path -hold -from $overflow -to $overflow_sync

# Each lane's lock flag is a level that reaches the core through a two-stage synchronizer.
set locked [registers_named *u_rx*locked*]
set locked_sync [registers_named *u_locked_sync*meta*]
set_max_delay 900 -ignore_clock_latency -from $locked -to $locked_sync
set_false_path -hold -from $locked -to $locked_sync

# An entry is written with its write-pointer step and read only once that step has passed the two-stage
# synchronizer, so its word and marker settle more than a core cycle before any read. The bound keeps the
# read mux close to its entries.
set entries [registers_named *g_entry*entry*]
set_max_delay 900 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

source $here/ring_node.sdc
source $here/scan_lockups.sdc
