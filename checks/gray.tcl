source [file dirname [file normalize [info script]]]/design.tcl

# The arrivals need the tree's delays, also on a placement that is otherwise timed with ideal clocks.
set_propagated_clock [all_clocks]

# pointer registers and their first synchronizer stages, by the names that the constraints use
set patterns {
  *write_gray* *u_write_sync*meta*
  *read_gray* *u_read_sync*meta*
}

# a data pin's latest or earliest edge, or a clock pin's rising one
proc arrival {pin side {edges {rise fall}}} {
  set times {}
  foreach edge $edges {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {$times eq {}} {
    error "no $side arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Each bit's path from its pointer register to the first stage it reaches. A register that the pattern
# matches but that reaches no first stage (a copy kept on the read side) is no pointer bit.
set buses [dict create]
foreach {launch_pattern capture_pattern} $patterns {
  # the data pins alone, since a scan chain can also reach a first stage from another register
  set captures [get_pins -of_objects [registers_named $capture_pattern] -filter "direction == input"]
  set captures [lsearch -all -inline -glob [lmap pin $captures {get_full_name $pin}] */D]
  foreach launch [registers_named $launch_pattern] {
    set ends [find_timing_paths -path_delay max -from $launch -to [get_pins $captures] -group_path_count 10 -endpoint_path_count 1]
    if {$ends eq {}} {
      continue
    }
    if {[llength $ends] != 1} {
      error "[get_full_name $launch] reaches [llength $ends] first stages"
    }
    set end [lindex $ends 0]
    if {![regexp {^(.*)\[([0-9]+)\][^\[\]/]*$} [get_full_name $launch] -> bus bit]} {
      error "no bit index in [get_full_name $launch]"
    }
    set launch_clock_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
    if {[llength $launch_clock_pin] != 1} {
      error "[get_full_name $launch] has no single clock pin"
    }
    dict set buses $bus bits $bit [list $launch_clock_pin [get_property $end endpoint] \
      [get_property $end endpoint_clock_pin] [get_full_name [get_property $end startpoint_clock]] \
      [get_full_name [get_property $end endpoint_clock]]]
  }
}

# every elastic buffer has a bus each way
set lane_clocks [llength [lsearch -all -regexp [lmap clock [all_clocks] {get_full_name $clock}] {lane[0-9]+_clk$}]]
if {[dict size $buses] != 2 * $lane_clocks} {
  error "found [dict size $buses] Gray buses for $lane_clocks lane clocks: [dict keys $buses]"
}
set width {}
dict for {bus figures} $buses {
  set bits [dict size [dict get $figures bits]]
  if {$width eq {}} {
    set width $bits
  }
  if {$bits != $width || $bits < 2} {
    error "$bus has $bits bits, the first bus $width"
  }
}

# Spread: the bits' arrivals at their first stages, each against its own stage's clock, with late
# figures throughout and with early ones, whichever is wider. Delay: the late path from the pointer
# register's clock pin to the first stage, which the crossing bound covers.
set table [open $out_dir/gray_${level}_${corner}.tsv w]
puts $table [join {bus from to bits spread_ps delay_ps} \t]
set results {}
dict for {bus figures} [lsort -stride 2 -index 0 $buses] {
  set offsets {late {} early {}}
  set delays {}
  dict for {bit pins} [dict get $figures bits] {
    lassign $pins launch_clock_pin data_pin capture_clock_pin from to
    foreach {key side} {late max early min} {
      dict lappend offsets $key [expr {[arrival $data_pin $side] - [arrival $capture_clock_pin $side rise]}]
    }
    lappend delays [expr {[arrival $data_pin max] - [arrival $launch_clock_pin max rise]}]
  }
  set spread 0.0
  foreach key {late early} {
    set values [dict get $offsets $key]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  set delay [tcl::mathfunc::max {*}$delays]
  puts $table [join [list $bus $from $to $width [format %.1f $spread] [format %.1f $delay]] \t]
  lappend results $bus $spread $delay
}
close $table

foreach {bus spread delay} $results {
  check gray_spread/$corner/$bus [format %.1f $spread] <=$gray_spread
  check gray_delay/$corner/$bus [format %.1f $delay] <=$gray_delay
}
finish
