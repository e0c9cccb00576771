# The status, param and core reset pipelines cross up to half the die. Each stage is set down in the south
# strip at its share of the way between its partition's pins and the top column, so that every stage spans
# about the same wire. The last reset stage sits at the partition's pin, because the reset fans out inside.

proc pins_x {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "pipes: [$inst getName] has no pin $pattern"
  }
  return [expr {$sum / $count}]
}

# stage registers by pipeline, partition and stage
set stages [dict create]
set depth [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(status|param|core_reset)_pipe_port([0-9]+)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> kind number stage]} {
    dict lappend stages [list $kind $number $stage] $inst
    if {![dict exists $depth $kind] || $stage + 1 > [dict get $depth $kind]} {
      dict set depth $kind [expr {$stage + 1}]
    }
  }
}
foreach kind {status param core_reset} {
  if {![dict exists $depth $kind]} {
    error "pipes: no $kind pipeline registers"
  }
}

# the top column between its two partitions
set column_west [[[$block findInst u_port$column_after] getBBox] xMax]
set column_east [[[$block findInst u_port[expr {$column_after + 1}]] getBBox] xMin]
set column_x [expr {($column_west + $column_east) / 2.0}]

# south strip rows, top down, and the band of rows that each pipeline takes
set strip_top [[[$block findInst u_port0] getBBox] yMin]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top - round($macro_halo * $dbu)} {
    lappend strip_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set strip_rows [lsort -integer -decreasing -index 0 -unique $strip_rows]
set band_rows 6
set bands [dict create status 0 param $band_rows core_reset [expr {2 * $band_rows}]]
if {[llength $strip_rows] < 3 * $band_rows} {
  error "pipes: [llength $strip_rows] rows in the south strip, [expr {3 * $band_rows}] needed"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach key [lsort [dict keys $stages]] {
  lassign $key kind number stage
  set partition [$block findInst u_port$number]
  set stage_count [dict get $depth $kind]
  switch $kind {
    status {
      set pin [pins_x $partition status_*]
      set share [expr {($stage + 1.0) / ($stage_count + 1)}]
    }
    param {
      set pin [pins_x $partition param_*]
      set share [expr {double($stage_count - $stage) / ($stage_count + 1)}]
    }
    core_reset {
      set pin [pins_x $partition core_rst_n]
      set share [expr {1.0 - ($stage + 1.0) / $stage_count}]
    }
  }
  set centre [expr {$pin + $share * ($column_x - $pin)}]

  # a block of band_rows rows, filled column by column
  set insts [dict get $stages $key]
  set width [[[lindex $insts 0] getMaster] getWidth]
  set columns [expr {int(ceil([llength $insts] / double($band_rows)))}]
  set x0 [expr {round(($centre - $columns * $width / 2.0) / $site_width) * $site_width}]
  set index 0
  foreach inst $insts {
    lassign [lindex $strip_rows [expr {[dict get $bands $kind] + $index % $band_rows}]] row_y row_x0 row_x1 orient
    set x [expr {$x0 + ($index / $band_rows) * $width}]
    set x [expr {min(max($x, $row_x0), $row_x1 - [[$inst getMaster] getWidth])}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
    incr index
  }
}
puts "pipes: [llength $held_cells] pipeline registers held in the south strip"

# The scan inputs stand under case analysis in functional mode, where the port buffering after placement
# leaves them out, but they switch in shift mode. Each that reaches logic straight gets its buffer here.
foreach bterm [$block getBTerms] {
  if {![string match "$scan_in_port\\\[*" [$bterm getName]]} {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    regexp {([0-9]+)\]$} [$bterm getName] -> chain
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $scan_in_buffer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name ${scan_in_port}_buffer_$chain -net_name ${scan_in_port}_buffer_$chain
  }
}
