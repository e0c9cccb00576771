# Budgets of the layout alone, read behind the clock tree in the stages that repair timing (cts, route).
#
# The top counts each lane's data from that lane clock's arrival at this partition's pin (doc/plan.rst, Clock
# structure as built), while this partition's lane registers take the clock some 240 ps (SS) later through its own
# tree and its balance buffers. The SDC's port budget counts from the registers, so it leaves that delay to the top,
# whose hold repair can't pad 2,112 lane bits in its channels. The layout therefore also bounds each lane's data
# against the clock at the pin: a second, earlier hold arrival beside the SDC's, which only adds delay on the way in.
# The SDC, the partition's sign-off and the timing views are unchanged.
set_mode func
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk -min 0 -add_delay [get_ports lane${lane}_data*]
}
report_checks -path_delay min -from [get_ports lane0_data[0]] -format end
report_checks -path_delay max -from [get_ports lane0_data[0]] -format end
