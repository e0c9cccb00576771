set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign [dict get $track_grid $pin_layer_vertical] vertical_offset vertical_pitch
lassign [lrange [dict get $track_grid $pin_layer_horizontal] 2 3] horizontal_offset horizontal_pitch

# bits of the named ports, each bus in ascending order
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend found [list -1 $bit]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
        lappend found [list $index $bit]
      }
    }
    if {$found eq {}} {
      error "pins: no port $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# spread pins evenly over a stretch of one edge, on the layer's tracks
proc place_edge_pins {bits edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal pin_min_spacing
  global vertical_offset vertical_pitch horizontal_offset horizontal_pitch
  if {$edge in {north south}} {
    lassign [list $pin_layer_vertical $vertical_offset $vertical_pitch] layer offset pitch
  } else {
    lassign [list $pin_layer_horizontal $horizontal_offset $horizontal_pitch] layer offset pitch
  }
  set step [expr {($to - $from) / double([llength $bits])}]
  if {$step < $pin_min_spacing} {
    error "pins: [llength $bits] pins do not fit between $from and $to on the $edge edge"
  }
  set position [expr {$from + $step / 2}]
  foreach bit $bits {
    set along [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
