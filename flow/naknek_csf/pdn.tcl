set_voltage_domain -name CORE -power VDD -ground VSS
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# M6 straps repeat from a pair inside the north strip, so that its rails reach M7
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set strip_bottom [expr {$partition_top / double($dbu) + $macro_halo}]
set m6_offset [expr {fmod($strip_bottom + 0.5 - $core_y, [dict get $strap_m6 -pitch])}]

# M7 straps sit on the two free tracks of a group of three, measured from the core to their centres
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set group [expr {([lindex $m7_tracks $m7_held_every] - [lindex $m7_tracks 0]) / double($dbu)}]
set first_free [expr {[lindex $m7_tracks 1] / double($dbu)}]
set m7_offset [expr {fmod($first_free - $core_x + 10 * $group, $group)}]

# rails on M1 and M2, straps on M5 and M6 outside the partitions, M7 straps over all as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions take the M7 straps on their M6 supply pins, SRAMs the M5 straps on their M4 pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
