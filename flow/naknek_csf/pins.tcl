source $flow_dir/edge_pins.tcl

# edge of an instance that its pin lies on, and the pin's centre
proc pin_side {iterm} {
  set inst_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list \
    north [expr {[$inst_box yMax] - $y}] south [expr {$y - [$inst_box yMin]}] \
    west [expr {$x - [$inst_box xMin]}] east [expr {[$inst_box xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  return [list $side $x $y]
}

# a port of partition P (pP_NAME), or one wired to one partition pin only, goes straight out from that pin
set followed {}
set partition_of [dict create]
foreach entry $partitions {
  dict set partition_of [lindex $entry 0] [$block findInst [lindex $entry 1]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set iterm {}
  if {[regexp {^p([0-9]+)_(.*)$} $name -> number pin_name] && [dict exists $partition_of $number]} {
    set iterm [[dict get $partition_of $number] findITerm $pin_name]
  } elseif {[$bterm getNet] ne "NULL"} {
    set partition_pins {}
    foreach candidate [[$bterm getNet] getITerms] {
      if {[[$candidate getInst] getMaster] eq $partition} {
        lappend partition_pins $candidate
      }
    }
    if {[llength $partition_pins] == 1} {
      set iterm [lindex $partition_pins 0]
    }
  }
  if {$iterm eq {} || $iterm eq "NULL"} {
    continue
  }
  lassign [pin_side $iterm] side x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  switch $side {
    north {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary}
    south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary}
    west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary}
    east {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary}
  }
  lappend followed $name
}

# the rest: core_clk at the south centre, the ring's clock and reset in the west of the south strip,
# and the core reset and test ports in the top column's part of the south edge
set middle [expr {$die_width / 2}]
set column_west [expr {[lindex $partition_x $column_after] + $partition_width}]
set column_east [lindex $partition_x [expr {$column_after + 1}]]
set ring_ports {}
set column_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $followed || $name eq "core_clk"} {
    continue
  }
  if {[string match ring_* $name]} {
    lappend ring_ports $name
  } else {
    lappend column_ports $name
  }
}
place_edge_pins {core_clk} south [expr {$middle - 0.05}] [expr {$middle + 0.05}]
place_edge_pins [lsort $ring_ports] west 1.0 [expr {$south_strip - 1.0}]
set half [expr {[llength $column_ports] / 2}]
set column_ports [lsort -dictionary $column_ports]
place_edge_pins [lrange $column_ports 0 [expr {$half - 1}]] south [expr {$column_west + 1.0}] [expr {$middle - 1.0}]
place_edge_pins [lrange $column_ports $half end] south [expr {$middle + 1.0}] [expr {$column_east - 1.0}]
