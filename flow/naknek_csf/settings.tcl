# libraries
set site asap7sc7p5t
set cell_lefs {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_lefs [list build/naknek_csf/fakeregfile_128x64.lef $::env(BLOCK_DIR)/csf_port.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $::env(BLOCK_DIR)/csf_port_slow.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# The platform's register file LEF starts its M4 supply stripes 24 nm from the signal pins on its west
# edge, so every pin access breaks the M4 end-of-line keep-out. The layout reads a copy whose stripes and
# M4 obstruction start 0.2 um in, with the pins and the size unchanged; the macro has no GDS.
set sram_lef_source $platform/lef/fakeregfile_128x64.lef
set sram_lef [lindex $macro_lefs 0]
if {![file exists $sram_lef] || [file mtime $sram_lef] < [file mtime $sram_lef_source]} {
  set source_file [open $sram_lef_source]
  set text [read $source_file]
  close $source_file
  regsub -all {RECT 0\.048 ([0-9.]+) 8\.312 } $text {RECT 0.200 \1 8.312 } text
  regsub {(LAYER M4 ;\s+RECT) 0\.1 0 } $text {\1 0.200 0 } text
  file mkdir [file dirname $sram_lef]
  set copy [open $sram_lef.new w]
  puts -nonewline $copy $text
  close $copy
  file rename -force $sram_lef.new $sram_lef
}

# floorplan
set partition_master csf_port
set partition_count 8
set column_after 3
set north_strip 5.0
set south_strip 15.0
set channel 10.0
set column 80.0
set edge_margin 5.0
set core_margin 0.54
set macro_grid 0.192

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_layer M7
set supply_pin_layer M7
set m7_held_every 3

# pins
set pin_min_spacing 0.096

# macros
set sram_master fakeregfile_128x64
set sram_state_pattern *state_ram*
set sram_phase_pattern *phase_ram*
set sram_pin_gap 7.0
set sram_row_gap 2.112

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set row_min_width 14.0

# scan flops
set scan_enable_port scan_en
set scan_inverter INVx2_ASAP7_75t_R
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}

# power grid
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4}
set strap_m7 {-width 0.032 -spacing 0.032 -pitch 0.768}

# placement and repair
set place_density 0.60
set setup_margin 20
# On global routes some parameter pipes read 25 to 30 ps more hold slack than the sign-off gives them
# (route-10, route-12). The ECO stage repairs those on the extracted wires, so this margin only keeps it small.
set hold_margin 15
# The ECO stage's timing on its SPEF read hold 4.6 ps above the sign-off's on route-13 and 18.7 ps above it on
# route-18 (+11.0 against -7.7 ps at FF, parameter pipes whose capture clock runs the length of the trunk), and the
# margin covers the larger.
set eco_hold_margin 30
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# scan chains
set scan_in_port scan_in
set scan_in_buffer BUFx4_ASAP7_75t_R
set scan_out_port scan_out
set scan_clock scan_clk
set scan_chains {
  32 {core_clk}
  33 {ring_clk core_clk}
}
set scan_end_clock core_clk
set lockup_cell DLLx1_ASAP7_75t_R
set scan_stripe_height 5.4
set synchronizer_first_stage {(^|[./])meta(\\?\[|\$|$)}

# clock trees
set trunk_clocks {core_clk ring_clk}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_segment 180.0
set trunk_height 2.0
set trunk_mux_rise 1.0
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set trunk_layers {M6 M7}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 10
set clock_samples 64
set column_bands 3
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_limit 40
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_offset 2.0
set sram_clock_late 10.0

# routing
set route_adjustment 0.25
set route_adjustment_low {M2 0.4 M3 0.3}
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
