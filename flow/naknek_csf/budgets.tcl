# Budgets of the layout alone, read behind the clock tree in the stages that repair timing (cts, route).
#
# ring_in_* go from the pins straight into u_port0. The SDC counts them from the top's ring registers, which sit up
# to 160 ps apart on their tree, so the reference that the stage picks and the one that the sign-off picks can
# differ by 10 ps, and the stage left a hold miss of 5 ps at FF unrepaired. The layout also holds these inputs
# against the clock at the partition's pin, which is earlier than any of those registers.
set_mode func
set_input_delay -clock ring_clk -min 0 -add_delay -reference_pin [get_pins u_port0/ring_clk] [get_ports ring_in_*]

# Hold buffers on long wires ended 1% over the slew limit after the detailed route, so the repair works to a
# tighter one.
set_max_transition 280 [current_design]
