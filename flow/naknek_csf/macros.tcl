# SRAMs in the top column, two rows of five, state above phase, each with its pin gap on the west
set column_west [expr {[lindex $partition_x $column_after] + $partition_width}]
set column_east [lindex $partition_x [expr {$column_after + 1}]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

foreach {row pattern} [list state $sram_state_pattern phase $sram_phase_pattern] {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram && [string match $pattern [$inst getName]]} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
      lappend found [list $number [$inst getName]]
    }
  }
  dict set srams $row [lsort -integer -index 0 $found]
}
set per_row [llength [dict get $srams state]]
if {$per_row != [llength [dict get $srams phase]]} {
  error "macros: [llength [dict get $srams state]] state and [llength [dict get $srams phase]] phase SRAMs"
}

set step [expr {$sram_pin_gap + $sram_width}]
set first_x [expr {$column_west + ($column_east - $column_west - $per_row * $step) / 2 + $sram_pin_gap}]
set phase_y [expr {$partition_y + ($partition_height - 2 * $sram_height - $sram_row_gap) / 2}]
set state_y [expr {$phase_y + $sram_height + $sram_row_gap}]
foreach row {state phase} y [list $state_y $phase_y] {
  set x $first_x
  foreach entry [dict get $srams $row] {
    place_macro -macro_name [lindex $entry 1] -location [list [on_grid $x] [on_grid $y]] -orientation R0 -exact
    set x [expr {$x + $step}]
  }
}
