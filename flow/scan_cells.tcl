# scan twin of a flop master, or nothing for other cells
proc scan_twin {master_name} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell vt]} {
    return ""
  }
  if {![dict exists $scan_twins $cell]} {
    return ""
  }
  return [dict get $scan_twins $cell]$vt
}
