proc on_grid {value} {
  global macro_grid
  return [expr {ceil($value / $macro_grid - 1e-6) * $macro_grid}]
}

# partitions u_port0 to u_port7, west to east
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition && [regexp {([0-9]+)$} [$inst getName] -> number]} {
    lappend partitions [list $number [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  error "floorplan: [llength $partitions] partitions, not $partition_count"
}

# one row between the strips, channels between neighbours and the top column after u_port3
set partition_y [on_grid $south_strip]
set x [on_grid $edge_margin]
set partition_x {}
foreach entry $partitions {
  lappend partition_x $x
  set gap [expr {[lindex $entry 0] == $column_after ? $column : $channel}]
  set x [on_grid [expr {$x + $partition_width + $gap}]]
}
set die_width [on_grid [expr {[lindex $partition_x end] + $partition_width + $edge_margin}]]
set die_height [on_grid [expr {$partition_y + $partition_height + $north_strip}]]
puts [format "floorplan: partitions %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_dir/tracks.tcl

foreach entry $partitions x $partition_x {
  place_macro -macro_name [lindex $entry 1] -location [list $x $partition_y] -orientation R0 -exact
}

# One M7 track in three is held for the chip's buses above. Each blockage is 2 nm narrower than a wire,
# because pdngen drops the M6 to M7 vias of straps that sit at exactly the minimum spacing beside it.
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2 - 1}]
set die [$block getDieArea]
for {set track 0} {$track < [llength $m7_tracks]} {incr track $m7_held_every} {
  set x [lindex $m7_tracks $track]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
