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
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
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
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $sdc_messages]} {
    error "constraints: $::env(SDC) has lines that match nothing or fail"
  }
}
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
if {$::env(IN) ne ""} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
