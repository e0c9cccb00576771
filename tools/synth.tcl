# gatesyn tools/synth.tcl LEVEL OUT SDC SOURCES..
lassign $argv level out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds; the register file's view comes last, since the first sets the units
read_liberty $::env(SLOW_LIBS)
if {$level ne "csf_port"} {
  read_liberty $::env(REGFILE_LIB)
}

# hardened blocks by their views, so that they are written as plain cells
foreach view $::env(SYNTH_BOX_LIBS) {
  read_liberty $view
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# The platform's own list, scan flops (swapped in after the floorplan), latches, and every flop without a
# scan twin: DFFHQx4 and DFFLQx4 have Q where the scan flops have only QN, and no scan flop has an
# asynchronous reset. No clock gate is inferred, so the gate cells stay free for those placed by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# SLVT only in logic, which keeps its share of the cells well under a quarter
set_dont_use {DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, modules kept for their counts and flattened on output
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

read_rtl -top $level $sources
foreach box $::env(SYNTH_BOXES) {
  read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$level.v

# threshold shares, held to the plan's quarter for SLVT
set shares [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr shares $vt
    incr total
  }
}
set report [open $out/thresholds.txt w]
dict for {vt count} $shares {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
if {[dict get $shares SL] > 0.25 * $total} {
  error "SLVT holds [dict get $shares SL] of $total cells, over a quarter"
}
