set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# The slow corner alone, unless the stage names its corners. A block's view of another corner stands beside
# its slow view, and a macro with one view serves every corner.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries($corner) {}
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    foreach vt {RVT LVT SLVT} {
      lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach lib $macro_libs {
    regsub {_slow\.lib$} $lib _$corner.lib corner_lib
    lappend libraries($corner) [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
  }
  foreach lib $libraries($corner) {
    read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $lib
  }
}

# design
if {$::env(IN) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_def $::env(IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# constraints
# sta only warns about a query that matches nothing, so any warning while the SDC is read stops the stage.
# The timer's own messages that tools.mk lists in KNOWN_WARNINGS pass.
proc known_message {line} {
  foreach message [expr {[info exists ::env(KNOWN_WARNINGS)] ? $::env(KNOWN_WARNINGS) : {}}] {
    if {[string first $message $line] >= 0} {
      return 1
    }
  }
  return 0
}

proc read_constraints {{sdc ""} args} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  utl::teeStringBegin
  read_sdc {*}$args $sdc
  set sdc_messages [utl::teeStringEnd]
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![known_message $line]} {
      error "constraints: $sdc has lines that match nothing or fail: $line"
    }
  }
}

# shift mode as scenes of its own at each corner
proc read_shift_mode {} {
  global corners libraries
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $libraries($corner)
  }
  read_constraints $::env(SHIFT_SDC) -mode shift
  set_mode func
}

# Behind the tree the port budgets count from the registers' clock arrival, so the wires are estimated first.
source $platform/setRC.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
}

# The functional mode alone, unless the stage names both so that its repairs and figures hold shift mode too.
# The first mode to be named takes over the session and drops what it holds, so it is named ahead of the SDC.
if {![info exists modes]} {
  set modes {func}
}
if {[llength $modes] > 1} {
  set_mode func
}
read_constraints
if {"shift" in $modes} {
  read_shift_mode
}
set_dont_use $dont_use
if {$::env(IN) ne ""} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
