set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# one known fault a copy, for the floorplan check to find
switch $::env(FAULT) {
  pin_side {
    # the first lane data pin moved to the south edge
    foreach bterm [$block getBTerms] {
      if {[regexp {^(p0_)?lane0_data\[0\]$} [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
      }
    }
  }
  lockup {
    # the first lockup latch bypassed, so a chain changes domain without it
    foreach inst [$block getInsts] {
      if {[string match scan_lockup_* [$inst getName]]} {
        set in_net [[$inst findITerm D] getNet]
        set out_net [[$inst findITerm Q] getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in_net
          }
        }
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  orientation {
    # one macro mirrored
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  held_track {
    # one held M7 track opened, and a supply strap laid on another
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set held [lrange [$block getObstructions] 0 1]
    odb::dbObstruction_destroy [lindex $held 0]
    set box [[lindex $held 1] getBBox]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
}
write_def $::env(OUT)
