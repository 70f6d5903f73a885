# Settings after placement

# Stage databases
set place_db $build/place.odb
set cts_db $build/cts.odb
set grt_db $build/grt.odb
set route_db $build/route.odb
set eco_db $build/eco.odb
set final_db $build/final.odb

# Timing corners, slow first
set corners {SS FF}
set rcx_rules $platform/rcx_patterns.rules

# Clock wire estimate
set clock_wire_layer M5

# Clock trunk
set trunk_buffer BUFx16f_ASAP7_75t_SL
# Trunk stages 100 um apart took 116 ps from the pin to the tree root in run route3. A BUFx16f stage takes about
# 29 ps at SS, and the kit's wire and cell values give a single load 100 um away on M5 about 46 ps of slew.
set trunk_spacing 100.0
set trunk_layers {M4 M7}
set trunk_rule clock_trunk

# Clock tree, in SLVT: the first tree in LVT had ten buffer levels at 23 to 62 ps each and 397 ps of insertion
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set cluster_size 30
# Clusters of 60 um left a leaf net over 51 by 32 um with 211 ps of slew at TT
set cluster_diameter 40
# Buffers at least every 50 um along the tree's branches, whose longest wires were on the latest sinks' path
set clock_buffer_distance 50.0
# Channels between memory columns narrower than this hold no rows
set channel_min_width 4.0
# Register gates clock groups of registers directly, as leaf buffers do
set register_gate_cell ICGx8DC_ASAP7_75t_SL
set gate_group_size 16
set gate_group_spread 40.0
set stand_in_flop DFFHQNx1_ASAP7_75t_L
set stand_ins_per_gate 13
set channel_root_buffer BUFx16f_ASAP7_75t_SL
set channel_leaf_buffer BUFx12_ASAP7_75t_SL
set channel_root_inset 2.0
set tree_split_passes 8
set memory_pin_clearance 3.0
set gated_late_limit 15.0
# Register gates move up only when far late, since each move loads a net that the tree builder sized without them
set gate_late_limit 20.0
set balance_rounds 6
set memory_late_limit 20.0
# Groups of clk sinks clocked this far before the mean of the clk registers on the built tree get a delay buffer
set early_limit 35.0
set early_delay_buffer BUFx4_ASAP7_75t_L
set insertion_target 350.0
set skew_target 80.0
set memory_groups {fakeregfile_128x64 "register files" fakeram7_64x256 "context memories" fakeram_256x128 "history memories"}

# Balance of axi_clk against clk at the crossing registers
set balance_tolerance 15.0
set balance_buffer BUFx4_ASAP7_75t_L

# Repair
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10.0
set hold_buffer_percent 8
set memory_hold_cell HB4xp67_ASAP7_75t_L
set memory_hold_stages 4
set repair_max_utilization 75

# Global route. The last setup repair before routing keeps a margin, which it takes mostly from SLVT swaps on the
# critical cone: in run route3 the routed layout read 25 ps worse than the ECO's estimate, and SLVT stood at 1.6%
# of the cells against an allowance of 28%.
set route_setup_margin 30.0
set route_signal_layers {M2 M7}
set route_clock_layers {M4 M7}
set route_adjustment 0.25

# Threads, as make started OpenROAD, in place of the placement's fixed count
set threads [ord::thread_count]
set route_threads $threads

# Final views. Fill has no decap, since decap cells put in beside routed wires can break spacing.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fake.*}

# Cell mix
set hold_area_limit 10.0
set slvt_share_limit 28.0
