set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source [file dirname [file normalize [info script]]]/../flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_wire {net layer x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

proc unwired_net {} {
  global block
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
      return $net
    }
  }
  error "no net without wires"
}

# one known fault a copy, for the floorplan check to find
switch $::env(FAULT) {
  slvt {
    # a third of the cells moved to their SLVT twins
    set cells [lsearch -all -inline -not -regexp [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getType] eq "CORE" ? $inst : ""}}] {^$}]
    set wanted [expr {[llength $cells] / 3}]
    foreach inst $cells {
      if {$wanted <= 0} {
        break
      }
      set twin [$db findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr wanted -1
      }
    }
  }
  utilization {
    # buffers worth a tenth of the core added, and one wire, so the routed rule applies
    set core [$block getCoreArea]
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(0.1 * [$core dx] * [$core dy] / $area) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master fault_buffer_$index
    }
    set m2 [[$db getTech] findLayer M2]
    add_wire [unwired_net] $m2 [$core xMin] [$core yMin] [expr {[$core xMin] + 1000}] [$core yMin]
  }
  outline {
    # the die made twice as tall
    set die [$block getDieArea]
    set taller [odb::Rect]
    $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 2 * [$die dy]}]
    $block setDieArea $taller
  }
  channel {
    # the second partition moved 3 um east, which widens the channel west of it
    set inst [$block findInst u_port1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
  m7_wire {
    # a signal wire along the first held M7 track
    set m7 [[$db getTech] findLayer M7]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
    add_wire [unwired_net] $m7 $x [expr {[$die yMin] + 10 * $dbu}] $x [expr {[$die yMin] + 20 * $dbu}]
  }
  default {
    error "no fault $::env(FAULT)"
  }
}
write_def $::env(OUT)
