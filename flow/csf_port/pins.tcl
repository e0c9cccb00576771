source $flow_dir/edge_pins.tcl

# lanes on the north edge, a quarter each, in lane order
set quarter [expr {$die_width / 4}]
foreach lane {0 1 2 3} {
  set from [expr {$lane * $quarter + 1.0}]
  set to [expr {($lane + 1) * $quarter - 1.0}]
  place_edge_pins [port_bits [list lane${lane}_clk lane${lane}_rst_n lane${lane}_data]] north $from $to
}

# framer outputs west of the core clock, engine buses and test east of it
set middle [expr {$die_width / 2}]
place_edge_pins [port_bits {tx_data tx_valid tx_frame}] south 1.0 [expr {$middle - 1.0}]
place_edge_pins [port_bits {core_clk}] south [expr {$middle - 0.05}] [expr {$middle + 0.05}]
place_edge_pins [port_bits {
  core_rst_n ring_clk ring_rst_n
  param_valid param_tributary param_action param_jc_through param_landing
  param_cm param_position param_mfas param_status_index
  status_fail status_stat status_cm_in status_cm_in_next status_next_seen status_cm_out
  status_position status_mfas status_action status_dropped status_mf_count status_near
  scan_mode scan_en scan_in scan_out
}] south [expr {$middle + 1.0}] [expr {$die_width - 1.0}]

# ring in on the west edge and out on the east edge, bit for bit at one height
set ring_bits [llength [port_bits {ring_in_data ring_in_frame}]]
set ring_top [expr {$ring_pin_bottom + $ring_bits * $ring_pin_pitch}]
place_edge_pins [port_bits {ring_in_data ring_in_frame}] west $ring_pin_bottom $ring_top
place_edge_pins [port_bits {ring_out_data ring_out_frame}] east $ring_pin_bottom $ring_top

