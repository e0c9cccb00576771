source $flow_dir/scan_cells.tcl

# cell area of the scan netlist
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# core sized for the utilization after the tree and repair, at a fixed height
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$scan_area * $placed_area_growth / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: scan netlist %.1f um2, die %.3f x %.3f um" $scan_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_dir/tracks.tcl
