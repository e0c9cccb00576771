# A top's view: flow/views.tcl, with the macros' abstracts and this corner's macro views read ahead of the DEF,
# since that script reads the standard cells alone.
rename read_def read_def_alone
proc read_def {args} {
  global macro_lefs macro_libs
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $macro_libs {
    regsub {_slow\.lib$} $lib _$::env(CORNER).lib corner_lib
    read_liberty [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
  }
  read_def_alone {*}$args
}

source [file dirname [file normalize [info script]]]/views.tcl
