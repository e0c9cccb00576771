set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/$level/settings.tcl
}

# targets of the plan, which the settings and the placed design are held to
set targets {
  csf_port {
    utilization 58.0
    utilization_tolerance 1.0
    slvt_share 25.0
    pin_sides {
      north {lane*}
      south {tx_* core_clk core_rst_n ring_clk ring_rst_n param_* status_* scan_*}
      west {ring_in_*}
      east {ring_out_*}
    }
    centred {core_clk south}
    ordered_buses {*}
    chains {0 {lane0_clk core_clk} 1 {lane1_clk core_clk} 2 {lane2_clk core_clk} 3 {lane3_clk ring_clk core_clk}}
    chain_end core_clk
    chain_spread 0.02
  }
  naknek_csf {
    pin_sides {
      north {p*_lane*}
      south {p*_tx_* core_clk core_rst_n scan_*}
      west {ring_in_* ring_clk ring_rst_n}
      east {ring_out_*}
    }
    centred {core_clk south}
    ordered_buses {p*_* ring_*}
    chains {32 {core_clk} 33 {ring_clk core_clk}}
    chain_end core_clk
    chain_spread 0.02
    partition csf_port
    partitions 8
    channel_max 12.0
    column_after 3
    sram_columns 5
    sram_gap 7.0
    m7_blocked_every 3
    outline_ratio {3.6 4.4}
    slvt_share 25.0
  }
}
set target [dict get $targets $level]
set failures 0

proc result {item ok detail {figure -} {limit -}} {
  global failures
  puts [format "check %-22s %s %s %s  %s" $item $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc target {key {default {}}} {
  global target
  if {[dict exists $target $key]} {
    return [dict get $target $key]
  }
  return $default
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# routing layers against the limits file
set limits [read [open signoff/$level.limits.toml]]
regexp {\ntop_layer = "([^"]+)"} $limits -> limit_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits -> limit_supply_layer
set top_number [string range $limit_layer 1 end]
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_number} {
        lappend high_pins [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers $layer
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [string range [$layer getName] 1 end] > [string range $limit_supply_layer 1 end]} {
        lappend high_supply [$net getName]/[$layer getName]
      }
    }
  }
}
result layers [expr {[lindex $signal_layers end] eq $limit_layer && $top_layer eq $limit_layer
    && $supply_pin_layer eq $limit_supply_layer && $supply_pin_layers eq [list $limit_supply_layer]
    && $high_pins eq {} && [lsort -unique $high_supply] eq {}}] \
  "signal [join $signal_layers -], top $top_layer, supply pins $supply_pin_layer (drawn on $supply_pin_layers), limit $limit_layer/$limit_supply_layer[expr {$high_pins ne {} ? ", pins above: [lrange $high_pins 0 4]" : ""}][expr {$high_supply ne {} ? ", supply above: [lsort -unique $high_supply]" : ""}]"

# utilization: the scan netlist of the floorplan grown by the expected factor, and the placed cells
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# Once routed, the tree and the repairs have grown the cells, and the placed share itself must meet the plan.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set scan_area 0.0
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
} else {
  set floorplan_def [file join [file dirname [file dirname $::env(DEF)]] floorplan $level.def]
}
set in_components 0
set def_file [open $floorplan_def]
while {[gets $def_file line] >= 0} {
  if {[string match {COMPONENTS *} $line]} {
    set in_components 1
  } elseif {[string match {END COMPONENTS*} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {![$master isBlock] && $master_name ne $tap_cell} {
      set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $def_file
set free_area [expr {$core_area - $macro_area}]
set placed [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
if {[target utilization] ne {}} {
  set expected [expr {100.0 * ($scan_area * $placed_area_growth + $tap_area) / $free_area}]
  set low [expr {[target utilization] - [target utilization_tolerance]}]
  set high [expr {[target utilization] + [target utilization_tolerance]}]
  set detail [format "set %.1f%%, expected %.1f%% (scan netlist %.0f um2 x %.2f), placed %.1f%%, target %.1f%%" \
    [expr {100.0 * $utilization}] $expected $scan_area $placed_area_growth $placed [target utilization]]
  if {$routed} {
    result utilization [expr {$placed >= $low && $placed <= $high}] "routed, $detail" \
      [format %.1f $placed] [format %.1f..%.1f $low $high]
  } else {
    result utilization [expr {$expected >= $low && $expected <= $high
        && abs(100.0 * $utilization - [target utilization]) < 0.01 && $placed <= [target utilization]}] \
      $detail [format %.1f $placed] [format <=%.1f [target utilization]]
  }
} else {
  result utilization 1 [format "placed %.1f%% of the core outside the macros" $placed] [format %.1f $placed]
}

set slvt [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $slvt <= [target slvt_share]}] "$slvt_cells of $cells cells" \
  [format %.1f $slvt] <=[target slvt_share]

if {[target outline_ratio] ne {}} {
  lassign [target outline_ratio] low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline_ratio [expr {$ratio >= $low && $ratio <= $high}] \
    [format "die %.2f by %.2f um" [um [$die dx]] [um [$die dy]]] [format %.2f $ratio] $low..$high
}

# pins on their planned edges
proc side_of {bterm} {
  global die
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
set unplanned {}
set pins_of [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned {}
  dict for {side patterns} [target pin_sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq {}} {
    lappend unplanned $name
  } elseif {[$bterm getBPins] eq {} || [side_of $bterm] ne $planned} {
    lappend misplaced $name
  }
  dict set pins_of $name $bterm
}
result pin_sides [expr {$misplaced eq {} && $unplanned eq {}}] \
  "[dict size $pins_of] pins[expr {$misplaced ne {} ? ", off their edge: [lrange $misplaced 0 5]" : ""}][expr {$unplanned ne {} ? ", in no plan: [lrange $unplanned 0 5]" : ""}]"

lassign [target centred] centred_pin centred_side
lassign [pin_centre [dict get $pins_of $centred_pin]] x
set offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
result centred_pin [expr {abs($offset) <= 1.0}] [format "%s %.2f um from the middle of the %s edge" $centred_pin $offset $centred_side]

# buses in ascending order along their edge
set disorder {}
set buses [dict create]
dict for {name bterm} $pins_of {
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    continue
  }
  foreach pattern [target ordered_buses] {
    if {[string match $pattern $base]} {
      dict lappend buses $base [list $index {*}[pin_centre $bterm] [side_of $bterm]]
      break
    }
  }
}
dict for {base bits} $buses {
  set last {}
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit index x y side
    set along [expr {$side in {north south} ? $x : $y}]
    if {$last ne {} && $along <= $last} {
      lappend disorder $base
      break
    }
    set last $along
  }
}
result pin_order [expr {$disorder eq {}}] "[dict size $buses] buses[expr {$disorder ne {} ? ", out of order: $disorder" : ""}]"

if {$level eq "csf_port"} {
  set unlevel {}
  dict for {name bterm} $pins_of {
    if {[string match ring_in_* $name]} {
      set partner [string map {ring_in_ ring_out_} $name]
      if {[lindex [pin_centre $bterm] 1] != [lindex [pin_centre [dict get $pins_of $partner]] 1]} {
        lappend unlevel $name
      }
    }
  }
  result ring_pins [expr {$unlevel eq {}}] "ring in and out bit for bit at one height[expr {$unlevel ne {} ? ": off $unlevel" : ""}]"
}

if {$level eq "naknek_csf"} {
  # a port of partition P, or one wired to one partition pin, lies straight out from that pin
  set crooked {}
  set straight 0
  dict for {name bterm} $pins_of {
    set iterm {}
    if {[regexp {^p([0-9]+)_(.*)$} $name -> number pin_name]} {
      set iterm [[$block findInst u_port$number] findITerm $pin_name]
    } elseif {[$bterm getNet] ne "NULL"} {
      set partition_pins {}
      foreach candidate [[$bterm getNet] getITerms] {
        if {[[[$candidate getInst] getMaster] getName] eq [target partition]} {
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
    set box [$iterm getBBox]
    lassign [pin_centre $bterm] x y
    set along [expr {[side_of $bterm] in {north south} ? $x - ([$box xMin] + [$box xMax]) / 2 : $y - ([$box yMin] + [$box yMax]) / 2}]
    if {$along != 0} {
      lappend crooked $name
    }
    incr straight
  }
  result straight_pins [expr {$crooked eq {} && $straight > 0}] \
    "$straight ports in line with their partition pins[expr {$crooked ne {} ? ", off line: [lrange $crooked 0 5]" : ""}]"
}

# macros: orientation, placement, halos and channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set crowded {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      lappend crowded "[$row getName]@[$inst getName]"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend bad_macros "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
result macros [expr {$bad_macros eq {}}] "[llength $macros] macros[expr {$bad_macros ne {} ? ", not R0, fixed and inside the core: [lrange $bad_macros 0 3]" : ", all R0 and fixed inside the core"}]"
result halos [expr {$crowded eq {}}] "no row within [format %.2f $macro_halo] um of a macro[expr {$crowded ne {} ? ": [lrange $crowded 0 3]" : ""}]"

if {$level eq "naknek_csf"} {
  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [target partition]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    } else {
      lappend srams $inst
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set gaps {}
  set row_y {}
  foreach entry $partitions {
    set inst [lindex $entry 1]
    lappend gaps [[$inst getBBox] xMin]
    lappend row_y [[$inst getBBox] yMin]
    regexp {([0-9]+)$} [$inst getName] -> number
    lappend order $number
  }
  set channels {}
  set channel_boxes {}
  set column 0
  for {set p 0} {$p < [llength $partitions] - 1} {incr p} {
    set west [[lindex $partitions $p 1] getBBox]
    set east [[lindex $partitions $p+1 1] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$p == [target column_after]} {
      set column $gap
    } else {
      lappend channels $gap
      lappend channel_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
  }

  # channels hold wires and straps only
  set in_channels 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach channel $channel_boxes {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr in_channels
      }
    }
  }
  result partitions [expr {[llength $partitions] == [target partitions] && [llength [lsort -unique $row_y]] == 1
      && $order eq [lsort -integer $order] && [tcl::mathfunc::max {*}$channels] <= [target channel_max]
      && $in_channels == 0}] \
    [format "%d in one row, west to east %s, channels %.2f to %.2f um with %d cells, column %.2f um" \
      [llength $partitions] [join $order ""] [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] \
      $in_channels $column] [format %.2f [tcl::mathfunc::max {*}$channels]] <=[target channel_max]

  # SRAMs: two rows of five, state above phase, with the pin gap free of cells and macros
  set state_y {}
  set phase_y {}
  foreach inst $srams {
    if {[string match $sram_state_pattern [$inst getName]]} {
      lappend state_y [[$inst getBBox] yMin]
    } elseif {[string match $sram_phase_pattern [$inst getName]]} {
      lappend phase_y [[$inst getBBox] yMin]
    }
  }
  set gap_width [expr {round([target sram_gap] * $dbu)}]
  set blocked {}
  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $gap_width}]
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > $x0 && [$other_box xMin] < [$box xMin]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend blocked "[$inst getName]:[$other getName]"
      }
    }
  }
  result srams [expr {[llength $state_y] == [target sram_columns] && [llength $phase_y] == [target sram_columns]
      && [llength [lsort -unique $state_y]] == 1 && [llength [lsort -unique $phase_y]] == 1
      && [lindex $state_y 0] > [lindex $phase_y 0] && $blocked eq {}}] \
    "[llength $state_y] state above [llength $phase_y] phase, [target sram_gap] um pin gaps[expr {$blocked ne {} ? " crowded: [lrange $blocked 0 3]" : ""}]"

  # one M7 track in three held for the chip's buses
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set held {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend held [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set grid [$block findTrackGrid $m7]
  set tracks [$grid getGridX]
  set expected_held 0
  set missing 0
  set held_set [dict create]
  foreach x $held {
    dict set held_set $x 1
  }
  for {set t 0} {$t < [llength $tracks]} {incr t [target m7_blocked_every]} {
    incr expected_held
    if {![dict exists $held_set [lindex $tracks $t]]} {
      incr missing
    }
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set half_width [expr {[$m7 getWidth] / 2}]
  proc held_tracks_under {x_min x_max} {
    global origin pitch half_width held_set
    set count 0
    set first [expr {int(ceil(($x_min - $half_width - $origin) / double($pitch)))}]
    set last [expr {int(floor(($x_max + $half_width - $origin) / double($pitch)))}]
    for {set t $first} {$t <= $last} {incr t} {
      if {[dict exists $held_set [expr {$origin + $t * $pitch}]]} {
        incr count
      }
    }
    return $count
  }
  set supply_on_held 0
  set wires_on_held 0
  set nets_on_held {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $m7} {
            incr supply_on_held [held_tracks_under [$box xMin] [$box xMax]]
          }
        }
      }
    }

    # detailed wires and the M7 side of each via to it
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              set hits [held_tracks_under [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
              incr wires_on_held $hits
              if {$hits} {
                lappend nets_on_held [$net getName]
              }
            }
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          set hits [held_tracks_under [$shape xMin] [$shape xMax]]
          incr wires_on_held $hits
          if {$hits} {
            lappend nets_on_held [$net getName]
          }
        }
      }
    }
  }
  set free [expr {[llength $held] - $missing}]
  result m7_tracks [expr {$missing == 0 && [llength $held] == $expected_held && $supply_on_held == 0 && $wires_on_held == 0}] \
    "[llength $held] of [llength $tracks] M7 tracks held, $missing missing, $supply_on_held supply and $wires_on_held signal wires on them[expr {$nets_on_held ne {} ? ": [lrange [lsort -unique $nets_on_held] 0 3]" : ""}]" \
    [expr {$supply_on_held + $wires_on_held + $missing}] <=0
}

# scan chains traced from scan_in to scan_out
# Clock domain of a flop, traced back from its clock pin through buffers, gates and muxes to the ports that
# carry a clock of the SDC. Tracing stops at registers, so a clock gate's enable adds nothing.
set clock_of_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_full_name $clock]
  }
}
set roots_of [dict create]
proc clock_roots {net} {
  global roots_of clock_of_port
  set key [$net getName]
  if {[dict exists $roots_of $key]} {
    return [dict get $roots_of $key]
  }
  dict set roots_of $key {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[dict exists $clock_of_port [$bterm getName]]} {
      lappend roots [dict get $clock_of_port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(SDF|DFF|DLL|DHL)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend roots {*}[clock_roots [$input getNet]]
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set roots_of $key $roots
  return $roots
}
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [clock_roots $net]
}
proc next_on_chain {net} {
  global scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$output getNet]]
        }
      }
    }
  }
  return $found
}
set on_chain [dict create]
set lengths {}
set chain_faults {}
set chain_notes {}
dict for {chain planned} [target chains] {
  if {[dict exists $scan_chains $chain] && [dict get $scan_chains $chain] ne $planned} {
    lappend chain_faults "chain $chain set to [dict get $scan_chains $chain], planned $planned"
  }
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    lappend chain_faults "no $scan_in_port\[$chain\]"
    continue
  }
  set net [$in_bterm getNet]
  set length 0
  set domains {}
  set current {}
  set last {}
  set pending_lockup {}
  set end {}
  while 1 {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain branches or stops after $length flops at [$net getName] ([lmap way $next {string cat [lindex $way 0]:[[lindex $way 1] getName]}])"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_faults "chain $chain loops at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $chain
    if {$kind eq "lockup"} {
      set pending_lockup $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    set flop_domain [domain $object]
    if {$current ne {} && $flop_domain ne $current} {
      if {$pending_lockup eq {}} {
        lappend chain_faults "chain $chain changes from $current to $flop_domain at [$object getName] without a lockup latch"
      } elseif {[[$pending_lockup findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        lappend chain_faults "chain $chain lockup [$pending_lockup getName] is not clocked like [$last getName]"
      }
    } elseif {$pending_lockup ne {}} {
      lappend chain_faults "chain $chain has a lockup latch inside $current"
    }
    set pending_lockup {}
    if {$flop_domain ne $current} {
      lappend domains $flop_domain
      set current $flop_domain
    }
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$end ne "$scan_out_port\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {$last ne {} && [regexp $synchronizer_first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {$last ne {} && [domain $last] ne [target chain_end]} {
    lappend chain_faults "chain $chain ends on [$last getName] of [domain $last], not of [target chain_end]"
  }
  if {$domains ne $planned} {
    lappend chain_faults "chain $chain holds $domains, planned $planned"
  }
  lappend lengths $length
  lappend chain_notes "$chain:$length"
}
set scan_flops 0
set unchained {}

# every scan enable hangs on scan_en, through buffers and pairs of inverters
set enabled [dict create]
set nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {$nets ne {}} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      dict set enabled [$inst getName] 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
}
set unenabled 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
    if {![dict exists $enabled [$inst getName]]} {
      incr unenabled
    }
  }
}
if {$unchained ne {}} {
  lappend chain_faults "[llength $unchained] scan flops on no chain, such as [lindex $unchained 0]"
}
if {$unenabled > 0} {
  lappend chain_faults "$unenabled scan flops whose SE is not on $scan_enable_port"
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
if {$spread > [target chain_spread]} {
  lappend chain_faults [format "lengths differ by %.1f%% of the mean" [expr {100 * $spread}]]
}
result scan_chains [expr {$chain_faults eq {}}] "$scan_flops flops, lengths [join $chain_notes { }][expr {$chain_faults ne {} ? "; [join [lrange $chain_faults 0 3] {; }]" : ""}]"

puts "check $level: $failures failed"
if {$failures > 0} {
  exit 1
}
