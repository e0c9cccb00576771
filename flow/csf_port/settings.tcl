# libraries
set site asap7sc7p5t
set cell_lefs {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# floorplan
set utilization 0.58
set placed_area_growth 1.09
# The height gives the top its outline of about 4:1 with eight partitions, a 80 um
# column and six 10 um channels in a row (doc/plan.rst, Sizes): 1,100 rows and the margins.
set die_height 299.16
set core_margin 1.08
set width_step 0.432

# layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set top_layer M6
set supply_pin_layer M6

# pins
set pin_min_spacing 0.096

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set row_min_width 0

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
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# placement and repair
set place_density 0.65
set setup_margin 20
# Hold is repaired on global routes, at the ends that miss this margin alone, and the extracted wires of the
# routed layout read up to 5 ps less (hold-3 and hold-4 in runs/hold_buffers.rst).
set hold_margin 10
# The kit's hold delay cells match *xp* in dont_use, and the hold repair alone takes them back.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# scan chains
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock scan_clk
set scan_chains {
  0 {lane0_clk core_clk}
  1 {lane1_clk core_clk}
  2 {lane2_clk core_clk}
  3 {lane3_clk ring_clk core_clk}
}
set scan_end_clock core_clk
set lockup_cell DLLx1_ASAP7_75t_R
set scan_stripe_height 5.4
set synchronizer_first_stage {(^|[./])meta(\\?\[|\$|$)}

# clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 30
set balance_clock core_clk
set balanced_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set balance_buffer BUFx4_ASAP7_75t_R
set balance_tolerance 10

# routing
set route_adjustment 0.15
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
