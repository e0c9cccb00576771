# trees costed on the layer that carries them rather than on the platform's clock wire
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# In shift mode the six trees carry the one scan clock, so each smaller tree is brought to core_clk's insertion
# delay by a chain of buffers at its pin. One buffer is measured first and the rest follow from its delay.
# An earlier lane tree shortens the pads on the lane inputs, but the elastic buffers' entries reach the deskew
# registers without a synchronizer, so in shift mode their 256 bits then take the same pads (hold-1 in
# runs/hold_buffers.rst).
proc slow_arrival {clock} {
  estimate_parasitics -placement
  return [mean_clock_arrival $clock slow]
}

proc delay_root {clock count} {
  global balance_buffer dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $clock] getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [insert_buffer -net $clock -buffer_cell $balance_buffer -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
  detailed_placement
}

set ::clock_tree_built 1
set target [slow_arrival $balance_clock]
foreach clock $balanced_clocks {
  set before [slow_arrival $clock]
  if {$target - $before < $balance_tolerance} {
    continue
  }
  delay_root $clock 1
  set step [expr {[slow_arrival $clock] - $before}]
  set count [expr {int(round(($target - $before) / $step)) - 1}]
  delay_root $clock $count
  puts [format "clock tree: %s from %.1f to %.1f ps by %d buffers, %s at %.1f ps" \
    $clock $before [slow_arrival $clock] [expr {$count + 1}] $balance_clock $target]
}

# The stitch hung each lockup latch on the root net of the clock that launches into it, and the tree builder then
# gave it a leaf of its own. Each latch is put back on the leaf that clocks the flop before it on the chain, so that
# the two see one arrival.
proc chain_driver {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set lockups 0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  incr lockups
  set flop [chain_driver [[$inst findITerm D] getNet]]
  if {$flop eq {} || ![string match SDF* [[$flop getMaster] getName]]} {
    error "clock tree: lockup latch [$inst getName] has no flop before it"
  }
  set leaf [[$flop findITerm CLK] getNet]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $leaf} {
    $pin disconnect
    $pin connect $leaf
    incr moved
  }

  # The stitch placed the latch between its two flops, which can be far from the leaf that now clocks it: signoff-2
  # read 81.7 ps of clock slew at TT (limit 60 ps) on scan_lockup_3_2/CLK. The latch moves beside its flop, and the
  # repair's detailed placement legalizes it there.
  set box [$flop getBBox]
  $inst setLocation [$box xMax] [$box yMin]
}
puts "clock tree: $moved of $lockups lockup latches moved to the leaf of the flop before them"
