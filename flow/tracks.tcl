# routing grid of the kit, up to the level's top layer
set track_grid {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
}
set top_level [string range $top_layer 1 end]
dict for {layer grid} $track_grid {
  if {[string range $layer 1 end] > $top_level} {
    continue
  }
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks in each 0.27 um row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
