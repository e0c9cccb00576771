# The trunk nets keep their layers and cells, which the DEF between stages does not carry.
# A net and the buffer that drives it never share a name, which the netlist writers refuse.
set trunk_pattern "^([join [concat $trunk_clocks $scan_clock] |])_trunk_\[0-9\]+\$"
set trunk_net_pattern "^([join [concat $trunk_clocks $scan_clock] |])_trunk_net_\[0-9\]+\$"
set trunk_nets {}
set trunk_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp $trunk_net_pattern [$net getName]]} {
    continue
  }
  lappend trunk_cells [$net getName]
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp $trunk_pattern [[$iterm getInst] getName]]} {
      set inner 0
    }
  }
  if {$inner} {
    lappend trunk_nets [$net getName]
  }
}
if {$trunk_nets eq {}} {
  error "route: no clock trunk nets"
}
# and so do the SRAMs' own clock nets
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend trunk_nets [[[$inst findITerm rclk] getNet] getName]
  }
}
set_net_routing -layers [join $trunk_layers -] [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]
puts "route: [llength $trunk_nets] trunk nets on [join $trunk_layers -]"

# Capacity held back on every layer for the detailed router. M2 and M3 also carry the pin access of
# the pipeline and engine cells, which stand densest in the strip and the column.
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $route_adjustment
foreach {layer adjustment} $route_adjustment_low {
  set_global_routing_layer_adjustment $layer $adjustment
}
