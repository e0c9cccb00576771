set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# bits of the named ports, each bus in ascending order, and NAME[A:B] for a part of a bus
proc port_bits {names} {
  global block
  set bits {}
  foreach name $names {
    set range {}
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> name first last]} {
      set range [lsort -integer [list $first $last]]
    }
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name && $range eq {}} {
        lappend found [list -1 $bit]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name
                && ($range eq {} || ($index >= [lindex $range 0] && $index <= [lindex $range 1]))} {
        lappend found [list $index $bit]
      }
    }
    if {$found eq {} || ($range ne {} && [llength $found] != [lindex $range 1] - [lindex $range 0] + 1)} {
      error "pins: no port $name[expr {$range ne {} ? "\[[join $range :]\]" : ""}]"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# track offset and pitch of a layer along an edge
proc edge_tracks {edge layer} {
  global track_grid
  if {![dict exists $track_grid $layer]} {
    error "pins: $layer has no tracks"
  }
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  if {$direction ne [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]} {
    error "pins: $layer is $direction and can not carry pins on the $edge edge"
  }
  set grid [dict get $track_grid $layer]
  return [expr {$edge in {north south} ? [lrange $grid 0 1] : [lrange $grid 2 3]}]
}

# spread pins evenly over a stretch of one edge, on the layer's tracks
proc place_edge_pins {bits edge layer from to} {
  global die_width die_height pin_min_spacing
  lassign [edge_tracks $edge $layer] offset pitch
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

# The pin of a partition that a port goes straight out from: pin NAME for port pN_NAME of the partition
# whose name ends in N, or else the one pin of the partition on the port's net.
proc partition_pin {bit inst} {
  global block
  set iterm NULL
  if {[regexp {^p([0-9]+)_(.*)$} $bit -> number pin_name] && [regexp "\[^0-9\]$number\$" [$inst getName]]} {
    set iterm [$inst findITerm $pin_name]
  } elseif {[[$block findBTerm $bit] getNet] ne "NULL"} {
    set pins {}
    foreach candidate [[[$block findBTerm $bit] getNet] getITerms] {
      if {[$candidate getInst] eq $inst} {
        lappend pins $candidate
      }
    }
    if {[llength $pins] == 1} {
      set iterm [lindex $pins 0]
    }
  }
  if {$iterm eq "NULL"} {
    error "pins: $bit connects to no single pin of [$inst getName]"
  }
  return $iterm
}

# each pin straight out from the partition pin that it connects to
proc place_inline_pins {bits edge layer instance_name} {
  global block dbu die_width die_height
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    error "pins: no instance $instance_name"
  }
  edge_tracks $edge $layer
  foreach bit $bits {
    set iterm [partition_pin $bit $inst]
    lassign [pin_side $iterm] side x y
    if {$side ne $edge} {
      error "pins: $bit lies in line with $instance_name/[[$iterm getMTerm] getName] on its $side edge, not on the $edge edge"
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    switch $edge {
      north {set location [list $x $die_height]}
      south {set location [list $x 0]}
      west {set location [list 0 $y]}
      east {set location [list $die_width $y]}
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
  }
}

# a position along an edge, in um from its west or south end: a number, or an expression of the edge's
# length and of the names that the level gives
proc edge_position {text names} {
  if {![regexp {^[-+*/().0-9A-Za-z_]+$} $text]} {
    error "pins: $text is no position"
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
    if {![dict exists $names $name]} {
      error "pins: $name in $text is not known"
    }
  }
  return [expr [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $names &]}]]
}

proc pin_along {bit edge} {
  global block
  set box [lindex [[lindex [[$block findBTerm $bit] getBPins] 0] getBoxes] 0]
  return [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
}

# A pin order file holds one group of ports a line, with its edge, its order along the edge from the west or
# south end, layer, pitch, from and to. An even pitch spreads the group from from to to, a pitch in um places
# it at that pitch from from on, and inline puts each pin straight out from the partition named in from.
proc place_pin_order {path {names {}}} {
  global die_width die_height
  set file [open $path]
  set text [split [read $file] "\n"]
  close $file

  set edges [dict create]
  set placed [dict create]
  set number 0
  foreach line $text {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq {} || [string match #* [lindex $fields 0]] || [lindex $fields 0] eq "edge"} {
      continue
    }
    if {[llength $fields] < 7} {
      error "pins: $path line $number has [llength $fields] fields, not seven or more"
    }
    lassign $fields edge order layer pitch from to
    set ports [lrange $fields 6 end]
    if {$edge ni {north south west east} || ![string is integer -strict $order]} {
      error "pins: $path line $number has no edge and order"
    }
    set bits [port_bits $ports]
    foreach bit $bits {
      if {[dict exists $placed $bit]} {
        error "pins: $bit stands on lines [dict get $placed $bit] and $number of $path"
      }
      dict set placed $bit $number
    }
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set positions [dict merge $names [dict create length $length]]
    if {$pitch eq "even"} {
      place_edge_pins $bits $edge $layer [edge_position $from $positions] [edge_position $to $positions]
    } elseif {$pitch eq "inline"} {
      place_inline_pins $bits $edge $layer $from
    } elseif {[string is double -strict $pitch] && $pitch > 0 && $to eq "-"} {
      set start [edge_position $from $positions]
      place_edge_pins $bits $edge $layer $start [expr {$start + [llength $bits] * $pitch}]
    } else {
      error "pins: $path line $number has pitch $pitch to $to"
    }
    dict lappend edges $edge [list $order $number $bits]
  }

  # The order column and the bus order must hold in the layout too.
  dict for {edge lines} $edges {
    set next 1
    set last {}
    foreach entry [lsort -integer -index 0 $lines] {
      lassign $entry order number bits
      if {$order != $next} {
        error "pins: $path line $number is number $order on the $edge edge, where $next comes next"
      }
      incr next
      foreach bit $bits {
        set along [pin_along $bit $edge]
        if {$last ne {} && $along <= $last} {
          error "pins: $bit of $path line $number does not lie past the pin before it on the $edge edge"
        }
        set last $along
      }
    }
  }
}
