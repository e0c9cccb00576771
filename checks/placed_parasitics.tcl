set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source [file dirname [file normalize [info script]]]/../flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Before routing, the parasitics are estimated from the placement, so that the checks of the
# finished layout can be run on a placed one.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $::env(DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)
