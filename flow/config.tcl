# Flow settings

# Design and kit
set design pcc
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pcc"}]
set reports $build/reports
file mkdir $reports
set threads 8

# Libraries by corner and flavour
proc corner_libs {corner vt} {
  global lib_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}
set macros {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Synthesis
set clock_period_ps 925.926
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# Map only to flops that have a scan twin. Scan flops and clock gates come later, and the fractional sizes crowd
# the pin tracks.
set synth_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Register banks of 16 flops or more behind one enable get a clock gate each, in the units that load on dwell
# events, register accesses and valid samples. The filter, rotator and reference buffer move every cycle.
set bank_units {pcc pcc_axil* pcc_echo* pcc_lockdet* pcc_predictor* pcc_regs* pcc_sequencer*}
set bank_gate ICGx1_ASAP7_75t_L
set bank_min_flops 16
set units {u_refbuf u_rotator u_filter u_lockdet u_sequencer u_predictor u_axil u_regs}

# Floorplan
set site asap7sc7p5t
set utilization 0.53
set aspect_ratio 1.6
# Core of the RTL freeze in outline grid steps (282.96 by 176.04 um), which these settings drew from its synthesis
set frozen_core {262 163}
set core_margin 1.08
set outline_grid 1.08
set scan_flop_master SDFHx1_ASAP7_75t_L
set macro_halo 2.16
set block_gap 1.08
set stack_gap 1.08
set channel_layers {M3 M5 M7}
set channel_track_use 0.5
set channel_flop_fill 0.5
set output_pin_fraction 0.25
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set clock_pins {clk axi_clk rst_n}
set clock_pin_start 3.0
set clock_pin_span 8.0

# Power grid
set rail_width 0.018
set strap_width 2.0
set strap_pitch 8.0
set riser_width 0.288
set riser_pitch 4.0
set macro_strap_layer M5
set macro_strap_width 0.312
set macro_strap_pitch 2.16
set macro_strap_offset 0.3
set macro_cut_rows 5
set bump_pitch 40.0
set bump_offset 20.0
set bump_origin {10.0 10.0}
set bump_pad 16.0
set upper_cut_pitch 0.114

# Scan
set chain_count 8
set core_chains 7
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set chain_column 10.0
set scan_flop_pattern SDFH*

# Placement
set place_density 0.62
set max_fanout 24
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set fast_vt_cells {*_ASAP7_75t_SL}
set setup_margin 0
