source $flow_dir/edge_pins.tcl
place_pin_order $flow_dir/csf_port/pin_order.tsv
