set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The view counts from the block's own pins, so the neighbours' driving cell is left out of the constraints,
# which would otherwise add its delay to every arc. The scan pins keep their arcs for the top's shift mode.
# The clocks are propagated through the routed tree.
set ::clock_tree_built 1
rename set_driving_cell driving_cell_left_out
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename driving_cell_left_out set_driving_cell
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$::env(CORNER) $::env(OUT)
