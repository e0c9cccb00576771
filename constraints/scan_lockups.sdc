# The lockup latches exist once the chains are stitched after the first placement, so a netlist from synthesis
# has none and skips this part.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  # In functional mode scan_en is low, so no flop takes in what a lockup latch hands to the next clock domain,
  # and shift mode times that hop against scan_clk. Here the hop keeps the crossing bound and is free of hold.
  set_max_delay 900 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}
