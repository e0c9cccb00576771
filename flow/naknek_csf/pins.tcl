source $flow_dir/edge_pins.tcl

# the top column's stretch of the south edge, between u_port3 and u_port4
set column_west [expr {[lindex $partition_x $column_after] + $partition_width}]
set column_east [lindex $partition_x [expr {$column_after + 1}]]
place_pin_order $flow_dir/naknek_csf/pin_order.tsv \
  [dict create column_west $column_west column_east $column_east south_strip $south_strip]
