# Budgets of the layout alone, read behind the clock tree in the stages that repair timing (cts, route).
set_mode func

# Hold buffers on long wires ended 1% over the slew limit after the detailed route, so the repair works to a
# tighter one.
set_max_transition 280 [current_design]
