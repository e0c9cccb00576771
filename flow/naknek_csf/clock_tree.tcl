set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre_x {object} {
  set box [$object getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# a cell set down at x in the row nearest y, for the legalizer to settle
proc place_near {inst x y} {
  global block
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {round(($x - $width / 2.0 - [$box xMin]) / double($site)) * $site + [$box xMin]}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no input"
}

# the clock mux that a clock port feeds, which also takes scan_clk
proc clock_mux {port} {
  global block
  set cells {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] != 1} {
    error "clock tree: $port feeds [llength $cells] cells, not one clock mux"
  }
  return [lindex $cells 0]
}

# A clock mux is synthesized from the kit's first flavor. On the clock path it takes the fastest one, as the
# trunk buffers do: the RVT gate alone cost 59 ps of core_clk insertion at SS.
proc fastest_flavor {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL fast]} {
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "clock tree: [$inst getName] has no $fast to take"
    }
  }
}

proc trunk_cell {inst} {
  global trunk_clocks scan_clock
  return [regexp "^([join [concat $trunk_clocks $scan_clock] |])_trunk_\[0-9\]+\$" [$inst getName]]
}

proc inside {box inst} {
  lassign $box x0 y0 x1 y1
  set x [centre_x $inst]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock tree: [$net getName] has no driver"
}

# whether a net is driven from a port through buffers alone
proc driven_from {net port} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[input_of $driver] getNet]
  }
}

# partition pins that a net reaches, other macros' pins and the registers
proc clock_loads {net} {
  global partition_master
  set pins {}
  set macros {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
      lappend pins $iterm
    } elseif {[$master isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $pins $macros $registers]
}

# one trunk buffer at a point, driven by net, and the net that it drives
proc trunk_buffer {clock net point} {
  global block trunk_master trunk_cells trunk_nets
  set index [llength [dict get $trunk_cells $clock]]
  set inst [odb::dbInst_create $block $trunk_master ${clock}_trunk_$index]
  place_near $inst {*}$point
  [input_of $inst] connect $net
  set out [odb::dbNet_create $block ${clock}_trunk_net_$index]
  [output_of $inst] connect $out
  dict lappend trunk_cells $clock $inst
  dict lappend trunk_nets $clock $out
  return $out
}

# repeaters from one point to another, no further apart than trunk_segment, the last one standing at the end
proc trunk_run {clock net from to} {
  global dbu trunk_segment
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($trunk_segment * $dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {$step / double($steps)}]
    set net [trunk_buffer $clock $net [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]]
  }
  return $net
}

# A binary tree along a row over groups of sinks sorted west to east: every node stands at the mean of the
# groups below it, so both halves of a node have the same length of wire and the same buffers. Each group's
# pins share the leaf that stands at their mean.
proc group_x {group} {
  set xs [lmap iterm $group {centre_x $iterm}]
  return [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
}

proc trunk_tree {clock net from groups} {
  set xs [lmap group $groups {group_x $group}]
  set centre [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [lindex $from 1]
  set net [trunk_run $clock $net $from [list $centre $y]]
  if {[llength $groups] == 1} {
    foreach iterm [lindex $groups 0] {
      $iterm connect $net
    }
    return [list [list $centre $net]]
  }
  set half [expr {[llength $groups] / 2}]
  return [concat \
    [trunk_tree $clock $net [list $centre $y] [lrange $groups 0 [expr {$half - 1}]]] \
    [trunk_tree $clock $net [list $centre $y] [lrange $groups $half end]]]
}

# A buffer beside a clock port, which takes over the port's loads, since no port may drive logic directly.
proc port_buffer {port} {
  global block clock_port_buffer
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] ${port}_port]
  place_near $inst [centre_x $bterm] [expr {([$box yMin] + [$box yMax]) / 2}]
  set out [odb::dbNet_create $block ${port}_port_net]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [input_of $inst] connect $net
  [output_of $inst] connect $out
  return $out
}

# trunk row, low in the south strip below the pipeline bands
set trunk_y [expr {[$core yMin] + round($trunk_height * $dbu)}]
set north_y [expr {[$core yMax] - round($north_strip / 2.0 * $dbu)}]
set trunk_cells [dict create]
set trunk_nets [dict create]
set register_nets [dict create]
set partition_pins [dict create]

# the top column between its two partitions, as tall as they are
set column_west [[[$block findInst u_port$column_after] getBBox] xMax]
set column_east [[[$block findInst u_port[expr {$column_after + 1}]] getBBox] xMin]
set column_box [list $column_west [[[$block findInst u_port$column_after] getBBox] yMin] \
  $column_east [[[$block findInst u_port$column_after] getBBox] yMax]]

# core_clk and ring_clk: mux at the south centre, trunk to every partition pin, the top's registers on trees
# beside it.
# The SRAMs' clock pins leave the net for the tree build and join the register tree after it, because the
# tree builder would otherwise give the macros a tree of their own, clocked well ahead of the registers.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set sram_clock_pins {}
set scan_net [port_buffer $scan_clock]
foreach clock $trunk_clocks {
  dict set trunk_cells $clock {}
  set mux [clock_mux $clock]
  fastest_flavor $mux
  dict set trunk_muxes $clock $mux
  place_near $mux $middle [expr {$trunk_y + round($trunk_mux_rise * $dbu)}]

  # the port's buffer, and from a port away from the centre a run of trunk buffers to the mux
  set bterm [$block findBTerm $clock]
  set port_net [port_buffer $clock]
  if {abs([centre_x $bterm] - $middle) > $trunk_segment * $dbu} {
    set mux_inputs {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend mux_inputs $iterm
      }
    }
    set feed [trunk_run $clock $port_net [list [centre_x $bterm] $trunk_y] [list $middle $trunk_y]]
    foreach iterm $mux_inputs {
      $iterm disconnect
      $iterm connect $feed
    }
  }

  # the mux takes scan_clk straight from its port's buffer
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $scan_net && [driven_from [$iterm getNet] $scan_clock]} {
      $iterm disconnect
      $iterm connect $scan_net
    }
  }

  set mux_net [[output_of $mux] getNet]
  lassign [clock_loads $mux_net] pins macros registers
  foreach iterm [concat $pins $macros $registers] {
    $iterm disconnect
  }
  lappend sram_clock_pins {*}$macros
  set pins [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $pins]
  set leaves [trunk_tree $clock $mux_net [list $middle $trunk_y] [lmap pin $pins {list $pin}]]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal] && [trunk_cell [$iterm getInst]]} {
      set root_net [[output_of [$iterm getInst]] getNet]
    }
  }

  # The top's registers hang on trees of their own beside the trunk, so that the partition pins see the same
  # load at every leaf. A strip register goes to the tree beside the leaf nearest to it, a column register to
  # one of the column's bands, whose trees stand at the root, since the column is as tall as a partition.
  lassign $column_box x0 y0 x1 y1
  set column_count 0
  foreach iterm $registers {
    set inst [$iterm getInst]
    if {[inside $column_box $inst]} {
      set y [[$inst getBBox] yMin]
      set key [list $clock column [expr {min($column_bands - 1, int(($y - $y0) * $column_bands / ($y1 - $y0)))}]]
      set parent $root_net
      set x $middle
      incr column_count
    } else {
      set x [centre_x $inst]
      lassign [lindex [lsort -real -index 0 [lmap leaf $leaves {list [expr {abs([lindex $leaf 0] - $x)}] $leaf}]] 0 1] x leaf_net
      set key [list $clock strip $leaf_net]
      set parent [[input_of [driver_of $leaf_net]] getNet]
    }
    if {![dict exists $register_nets $key]} {
      dict set register_nets $key [trunk_buffer $clock $parent [list $x $trunk_y]]
    }
    $iterm connect [dict get $register_nets $key]
  }
  dict set partition_pins $clock $pins
  puts "clock tree: $clock trunk of [llength [dict get $trunk_cells $clock]] buffers to [llength $pins] partitions,\
    [expr {[llength $registers] - $column_count}] registers in the strip, $column_count in the column,\
    [llength $macros] macro pins set aside"
}

# Each lane clock's mux stands in the north strip straight above its partition pin, which it drives alone.
set lane_groups [dict create]
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^p[0-9]+_lane[0-9]+_clk$} $port]} {
    continue
  }
  set mux [clock_mux $port]
  fastest_flavor $mux
  lassign [clock_loads [[output_of $mux] getNet]] pins macros registers
  if {[llength $pins] != 1 || [llength $macros] + [llength $registers] != 0} {
    error "clock tree: $port reaches [llength $pins] partition pins and [expr {[llength $macros] + [llength $registers]}] other loads"
  }
  set pin [lindex $pins 0]
  place_near $mux [centre_x $pin] $north_y
  port_buffer $port
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [driven_from [$iterm getNet] $scan_clock]} {
      $iterm disconnect
      dict lappend lane_groups [[$pin getInst] getName] $iterm
    }
  }
}

# scan_clk reaches the lane muxes over a run up the column from its port's buffer to the north strip and a
# tree there whose leaves each drive the lane muxes of one partition, so that in shift mode the lane clocks
# reach every partition at one time.
dict set trunk_cells $scan_clock {}
set groups [lsort -command {apply {{a b} {expr {[group_x $a] - [group_x $b]}}}} [dict values $lane_groups]]
set north_net [trunk_run $scan_clock $scan_net [list $middle $trunk_y] [list $middle $north_y]]
trunk_tree $scan_clock $north_net [list $middle $north_y] $groups
puts "clock tree: $scan_clock run and tree of [llength [dict get $trunk_cells $scan_clock]] buffers to\
  [llength [join $groups]] lane mux pins"

# buffers that the moves left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[output_of $inst] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
      }
    }
  }
}

# Trunk wires between trunk buffers run on the upper layers at twice the width and spacing. The leaf nets
# keep the default, because the register trees grow from them and their new nets would take over the rule.
set ndr_layers [join $trunk_layers :]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
dict for {clock nets} $trunk_nets {
  foreach net $nets {
    $net setSigType CLOCK
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![trunk_cell [$iterm getInst]]} {
        set inner 0
      }
    }
    if {$inner} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      set_net_routing -layers [join $trunk_layers -] [get_nets [$net getName]]
    }
  }
}
global_connect
detailed_placement
dict for {clock cells} $trunk_cells {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

# register trees from the nets beside the trunk, costed on the layer that carries them
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap net [dict values $register_nets] {$net getName}] -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none

# Mean late arrival of a clock's rising edge at some pins in a scene, by default the first, which is the
# functional mode at the slow corner. A tree's registers are sampled, at most clock_samples of them.
proc late_arrival {clock pins {scene {}}} {
  global clock_samples
  if {$scene eq {}} {
    set scene [[lindex [sta::scenes] 0] name]
  }
  set step [expr {max(1, [llength $pins] / $clock_samples)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [lindex $pins $index]]]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      lappend times $late
    }
  }
  if {$times eq {}} {
    error "clock tree: no arrival of $clock at [lindex $pins 0]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[clock_sinks [[output_of $inst] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# The partition's clock tree delay from its timing view of a corner: the mean of its earliest and latest
# register, both read from the view's clock tree tables at the slew that the pin sees.
proc block_insertion {pin slew corner} {
  global macro_libs partition_master
  regsub {_slow\.lib$} [lindex [lsearch -all -inline $macro_libs *$partition_master*] 0] _$corner.lib view
  set view [open $view]
  set text [read $view]
  close $view
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach side {min max} {
    set pattern [string map [list @SIDE@ $side] {@SIDE@_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp $pattern $group -> template values]} {
      return 0.0
    }
    set values [split $values ,]
    set delay [lindex $values 0]
    set pattern [string map [list @TEMPLATE@ $template] {lu_table_template\(@TEMPLATE@\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {$template ne "scalar" && [regexp $pattern $text -> index]} {
      set index [split $index ,]
      for {set i 1} {$i < [llength $index]} {incr i} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        if {$slew <= $high || $i == [llength $index] - 1} {
          set share [expr {min(1.0, max(0.0, ($slew - $low) / double($high - $low)))}]
          set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
          break
        }
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Each tree is brought to the partitions' registers, their pins' arrival plus the view's tree delay, at the
# slow and the fast corner, where the stage has both. Delay buffers go in at its root until the two corners'
# shortfalls together are made up, so that the slow corner's surplus and the fast one's deficit are alike.
set scenes {}
foreach scene [sta::scenes] {
  if {[$scene name] in {slow fast}} {
    lappend scenes [$scene name]
  }
}
if {$scenes eq {}} {
  set scenes [list [[lindex [sta::scenes] 0] name]]
}
proc shortfall {clock pins targets} {
  global scenes
  set sum 0.0
  foreach scene $scenes {
    set sum [expr {$sum + [dict get $targets $clock $scene] - [late_arrival $clock $pins $scene]}]
  }
  return [expr {$sum / [llength $scenes]}]
}

estimate_parasitics -placement
set targets [dict create]
dict for {clock pins} $partition_pins {
  set names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set slew [get_property [get_pins [lindex $names 0]] slew_max]
  foreach scene $scenes {
    set corner [expr {$scene eq "fast" ? "fast" : "slow"}]
    dict set targets $clock $scene [expr {[late_arrival $clock $names $scene] \
      + [block_insertion [[[lindex $pins 0] getMTerm] getName] $slew $corner]}]
  }
}
dict for {key net} $register_nets {
  set clock [lindex $key 0]
  set sinks [clock_sinks $net]
  set short [shortfall $clock $sinks $targets]
  set added 0
  while {$short > 0 && $added < $clock_delay_limit} {
    set box [[driver_of $net] getBBox]
    set inserted [$block findInst [get_full_name [insert_buffer -net [$net getName] -buffer_cell $clock_delay_buffer \
      -location [list [microns [$box xMax]] [microns [$box yMin]]] \
      -buffer_name [$net getName]_delay -net_name [$net getName]_delay]]]
    estimate_parasitics -placement
    set before $short
    set short [shortfall $clock $sinks $targets]
    incr added
  }

  # the last buffer goes again where it overshoots by more than the tree fell short without it
  if {$added > 0 && -$short > $before} {
    set driver_net [[input_of $inserted] getNet]
    set load_net [[output_of $inserted] getNet]
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $load_net
      }
    }
    odb::dbInst_destroy $inserted
    odb::dbNet_destroy $driver_net
    estimate_parasitics -placement
    set short [shortfall $clock $sinks $targets]
    incr added -1
  }
  puts [format "clock tree: %s tree of %d registers %+.1f from the partition registers after %d delay buffers" \
    [lrange $key 0 1] [llength $sinks] [expr {-$short}] $added]
}
detailed_placement

# Shift mode. Each partition's shift SDC puts the one scan_clk on all its clock pins at once, and its trees are
# balanced to that, so the top must bring scan_clk to a partition's core_clk and ring_clk pins when it brings it
# to its lane clock pins. The lane muxes take scan_clk over the run to the north strip, while the core_clk and
# ring_clk muxes took it straight from the port's buffer: route-8 had the lane pins about 111 ps (FF) after the
# core_clk pins, which flat timing read as -91.6 ps of shift-mode hold on the Gray pointers into the lane-side
# synchronizers. Delay buffers go in ahead of those two muxes' scan inputs, which only shift mode uses, until the
# mean arrival at the core_clk and ring_clk pins meets the lane pins' at the slow and the fast corner together.
set shift_scenes [lmap scene [sta::scenes] {expr {[string match shift_* [$scene name]] ? [$scene name] : [continue]}}]
if {$shift_scenes eq {}} {
  error "clock tree: no shift-mode scene to balance scan_clk in"
}
set lane_pins {}
set trunk_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^lane[0-9]+_clk$} $name]} {
      lappend lane_pins "[$inst getName]/$name"
    } elseif {$name in $trunk_clocks} {
      lappend trunk_pins "[$inst getName]/$name"
    }
  }
}
proc shift_shortfall {} {
  global shift_scenes lane_pins trunk_pins scan_clock
  set sum 0.0
  foreach scene $shift_scenes {
    set sum [expr {$sum + [late_arrival $scan_clock $lane_pins $scene] - [late_arrival $scan_clock $trunk_pins $scene]}]
  }
  return [expr {$sum / [llength $shift_scenes]}]
}
set mux_scan_pins {}
set mux_scan_nets {}
foreach clock $trunk_clocks {
  foreach iterm [[dict get $trunk_muxes $clock] getITerms] {
    if {[$iterm isInputSignal] && [driven_from [$iterm getNet] $scan_clock]} {
      lappend mux_scan_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend mux_scan_nets [[$iterm getNet] getName]
    }
  }
}
set mux_scan_nets [lsort -unique $mux_scan_nets]
if {[llength $mux_scan_pins] < [llength $trunk_clocks] || [llength $mux_scan_nets] != 1} {
  error "clock tree: found the scan inputs $mux_scan_pins on the nets $mux_scan_nets of the [llength $trunk_clocks] trunk muxes"
}
estimate_parasitics -placement
set short [shift_shortfall]
set first_short $short
set added 0
set shift_net {}
while {$short > 0 && $added < $clock_delay_limit} {
  set box [[dict get $trunk_muxes [lindex $trunk_clocks 0]] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  if {$shift_net eq {}} {
    set inserted [insert_buffer -net [lindex $mux_scan_nets 0] -load_pins [get_pins $mux_scan_pins] \
      -buffer_cell $clock_delay_buffer -location $location -buffer_name scan_shift_delay -net_name scan_shift_delay]
  } else {
    set inserted [insert_buffer -net $shift_net -buffer_cell $clock_delay_buffer -location $location \
      -buffer_name scan_shift_delay -net_name scan_shift_delay]
  }
  set inserted [$block findInst [get_full_name $inserted]]
  set shift_net [[[output_of $inserted] getNet] getName]
  [[output_of $inserted] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set before $short
  set short [shift_shortfall]
  incr added
}
# the last buffer goes again where it overshoots by more than the pins fell short without it; the first one,
# whose input net also feeds the north run, stays
if {$added > 1 && -$short > $before} {
  set driver_net [[input_of $inserted] getNet]
  set load_net [[output_of $inserted] getNet]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  odb::dbInst_destroy $inserted
  odb::dbNet_destroy $driver_net
  estimate_parasitics -placement
  set short [shift_shortfall]
  incr added -1
}
puts [format "clock tree: scan_clk at the partitions' trunk clock pins %+.1f ps from their lane pins after %d delay buffers (%+.1f before)" \
  [expr {-$short}] $added [expr {-$first_short}]]
detailed_placement

# A lockup latch takes its clock from the net of the flop that it follows on its chain, as the scan check asks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_cell} {
    continue
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[input_of $driver] getNet]]
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm CLK] getNet]

  # The stitch placed it between its two flops, which can be far from the leaf that now clocks it (62.8 ps of
  # slew at TT on a small tree of the ring reset pipes), so it moves beside its flop.
  set box [$driver getBBox]
  $inst setLocation [$box xMax] [$box yMin]
}

# Each SRAM gets a buffer of its own beside its clock pins, a sibling of the leaf buffer nearest to them on
# its net. No cell may stand in the pin gaps, so the buffer stands in the nearest row above or below the
# SRAM and drives a wire of up to a macro's height.
set leaf_buffers {}
set register_pins {}
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$sinks eq {}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![trunk_cell $inst]} {
      lappend leaf_buffers $inst
      lappend register_pins {*}[lmap sink $sinks {string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]}]
    }
  }
}

set sram_buffers {}
foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  if {![dict exists $sram_buffers [$sram getName]]} {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    foreach leaf $leaf_buffers {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    set leaf [lindex $nearest 1]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] [$sram getName]_clock]
    place_near $inst [expr {$x - round($sram_clock_offset * $dbu)}] $y
    [input_of $inst] connect [[input_of $leaf] getNet]
    set out [odb::dbNet_create $block [$sram getName]_clock_net]
    $out setSigType CLOCK
    [output_of $inst] connect $out
    dict set sram_buffers [$sram getName] $inst
  }
  $iterm connect [[output_of [dict get $sram_buffers [$sram getName]]] getNet]
}
global_connect
detailed_placement

# The wire to the pins runs on the trunk's layers and rule. Where the placement's estimate still puts an SRAM
# more than sram_clock_late behind the registers, its buffer moves one level up the tree. That estimate runs
# some tens of picoseconds over the routed wire, so the SRAMs end a little ahead of the registers, which
# suits their long hold time at the inputs.
dict for {name inst} $sram_buffers {
  set net [[output_of $inst] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers [join $trunk_layers -] [get_nets [$net getName]]
}
estimate_parasitics -placement
set target [late_arrival core_clk $register_pins]
dict for {name inst} $sram_buffers {
  set pins [lmap pin {rclk wclk} {string cat $name / $pin}]
  set arrival [late_arrival core_clk $pins]
  set driver [driver_of [[input_of $inst] getNet]]
  if {$arrival - $target > $sram_clock_late && ![trunk_cell $driver]} {
    set net [[input_of $driver] getNet]
    [input_of $inst] disconnect
    [input_of $inst] connect $net
    estimate_parasitics -placement
    set arrival [late_arrival core_clk $pins]
  }
  puts [format "clock tree: %s clocked at %.1f, registers at %.1f" $name $arrival $target]
}
