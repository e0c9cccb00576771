set db [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]

# flops reached through buffers and inverters from an output pin
proc driven_flops {iterm} {
  set flops {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] && [[$load getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend flops {*}[driven_flops $output]
        }
      }
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock domain of every scan flop
set domain_of [dict create]
set flops_in [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    if {[get_full_name $clock] ne $scan_clock} {
      lappend clocks [get_full_name $clock]
    }
  }
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by '$clocks', not by one clock"
  }
  dict set domain_of [$inst getName] $clocks
  dict lappend flops_in $clocks $inst
}

# units: one flop, or a synchronizer's first stage with the second stage behind it
set second_of [dict create]
set second_stages [dict create]
dict for {domain flops} $flops_in {
  foreach inst $flops {
    if {[regexp $synchronizer_first_stage [$inst getName]]} {
      set next [driven_flops [$inst findITerm QN]]
      if {[llength $next] == 1 && [dict get $domain_of [[lindex $next 0] getName]] eq $domain} {
        dict set second_of [$inst getName] [lindex $next 0]
        dict set second_stages [[lindex $next 0] getName] 1
      }
    }
  }
}
set units_in [dict create]
dict for {domain flops} $flops_in {
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $second_stages $name]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $second_of $name]} {
      lappend unit [dict get $second_of $name]
    }
    dict lappend units_in $domain [list {*}[centre $inst] $unit]
  }
}
puts "scan: [dict size $domain_of] flops, [dict size $second_of] synchronizers kept in stage order"

# the one domain that several chains share is split among them from west to east
set owners [dict create]
dict for {chain domains} $scan_chains {
  foreach domain $domains {
    if {![dict exists $flops_in $domain]} {
      error "scan: chain $chain names $domain, which clocks no flop"
    }
    dict lappend owners $domain $chain
  }
}
foreach domain [dict keys $flops_in] {
  if {![dict exists $owners $domain]} {
    error "scan: no chain takes the flops of $domain"
  }
}
set total [dict size $domain_of]
set target [expr {double($total) / [dict size $scan_chains]}]
set segments [dict create]
dict for {domain chains} $owners {
  if {[llength $chains] == 1} {
    dict set segments [lindex $chains 0],$domain [dict get $units_in $domain]
    continue
  }
  set shares {}
  foreach chain $chains {
    set own 0
    foreach other [dict get $scan_chains $chain] {
      if {[llength [dict get $owners $other]] == 1} {
        incr own [llength [dict get $flops_in $other]]
      }
    }
    lappend shares [expr {max(0, round($target - $own))}]
  }
  set units [lsort -integer -index 0 [dict get $units_in $domain]]
  set index 0
  foreach chain $chains share $shares {
    set taken {}
    set count 0
    while {$index < [llength $units] && ($count < $share || $chain eq [lindex $chains end])} {
      set unit [lindex $units $index]
      lappend taken $unit
      incr count [llength [lindex $unit 2]]
      incr index
    }
    dict set segments $chain,$domain $taken
  }
}

# serpentine order, north to south, in stripes
# The last stripe runs towards end_x where one is given, so that the chain's last flop sits near scan_out.
set die_top [[$block getDieArea] yMax]
set stripe [expr {round($scan_stripe_height * $dbu)}]
proc serpentine {units {end_x {}}} {
  global die_top stripe
  set last_row -1
  foreach unit $units {
    lassign $unit x y
    set last_row [expr {max($last_row, ($die_top - $y) / $stripe)}]
  }
  set turn 0
  if {$end_x ne {}} {
    set west {}
    set east {}
    foreach unit $units {
      lassign $unit x y
      if {($die_top - $y) / $stripe == $last_row} {
        set west [expr {$west eq {} ? $x : min($west, $x)}]
        set east [expr {$east eq {} ? $x : max($east, $x)}]
      }
    }
    set eastward [expr {abs($end_x - $east) <= abs($end_x - $west)}]
    set turn [expr {($last_row % 2 == 0) != $eastward}]
  }
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {($die_top - $y) / $stripe}]
    lappend keyed [list $row [expr {($row + $turn) % 2 ? -$x : $x}] $unit]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lindex $entry 2 2]
  }
  return $flops
}

# output net of a flop, made if the flop drives nothing yet
proc output_net {flop} {
  global block
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# stitch each chain: scan_in, segments with a lockup latch between domains, scan_out
file mkdir $::env(OUT)
set report [open $::env(OUT)/scan_chains.rpt w]
dict for {chain domains} $scan_chains {
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_bterm connect $net
  }
  set previous {}
  set length 0
  set lockups 0
  set out_box [[$block findBTerm "$scan_out_port\[$chain\]"] getBBox]
  set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
  foreach domain $domains {
    set end_x [expr {$domain eq [lindex $domains end] ? $out_x : {}}]
    set flops [serpentine [dict get $segments $chain,$domain] $end_x]
    if {$flops eq {}} {
      continue
    }
    if {$previous ne {} && [dict get $domain_of [$previous getName]] ne $domain} {
      # the latch holds the last bit of the earlier domain for half a cycle
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_[incr lockups]]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$lockup findITerm Q] connect $net
      lassign [centre $previous] x0 y0
      lassign [centre [lindex $flops 0]] x1 y1
      $lockup setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $lockup setPlacementStatus PLACED
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
      set previous $flop
      incr length
    }
  }
  if {[regexp $synchronizer_first_stage [$previous getName]]} {
    error "scan: chain $chain ends on synchronizer stage [$previous getName]"
  }
  if {[dict get $domain_of [$previous getName]] ne $scan_end_clock} {
    error "scan: chain $chain ends on [$previous getName] of [dict get $domain_of [$previous getName]], not of $scan_end_clock"
  }

  # scan_out leaves its tie cell for the last flop's output
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $tied
  }
  $out_bterm connect $net
  puts $report [format "chain %-3s %-34s length %5d  lockups %d" $chain $domains $length $lockups]
}
close $report
