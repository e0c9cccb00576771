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

# A placed partition's cells are shown by their density, because at this scale a row is less than a pixel
# high. Once it is routed its wires show where the logic lies. The top shows its partitions and SRAMs as drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] > 3 * [$die dy] ? 1600 : [$die dx] < [$die dy] ? 400 : 800}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set density [expr {[info exists partition_master] || $routed ? "false" : "true"}]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/names} visible false
  gui::set_display_controls {Heat Maps/Placement Density} visible $density
  save_image -width $width $::env(IMAGE)
" false
