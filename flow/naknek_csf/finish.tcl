# The chip's buses take every third M7 track above the block, so no routed wire of the top may lie on one.
# The floorplan blocks those tracks, and this holds the finished routing to them.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set half_width [expr {[$m7 getWidth] / 2}]

set on_held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
      continue
    }
    set first [expr {int(ceil(([$shape xMin] - $half_width - $origin) / double($pitch)))}]
    set last [expr {int(floor(([$shape xMax] + $half_width - $origin) / double($pitch)))}]
    for {set track $first} {$track <= $last} {incr track} {
      if {$track % $m7_held_every == 0} {
        lappend on_held [$net getName]
        break
      }
    }
  }
}
set on_held [lsort -unique $on_held]
if {$on_held ne {}} {
  error "finish: [llength $on_held] nets have M7 wire on the tracks held for the chip's buses, such as [lrange $on_held 0 4]"
}
puts "finish: no signal wire on the [expr {([llength $tracks] + $m7_held_every - 1) / $m7_held_every}] held M7 tracks"
