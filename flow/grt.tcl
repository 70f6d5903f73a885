# Global route
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $threads

# Read the clock tree at both corners
read_db $cts_db
read_corner_views
read_tree_constraints
set_wire_estimates
set_dont_use $place_dont_use

# Route signals on M2 to M7 and clocks on M4 to M7. M1 carries the cell pins and rails, and the detailed router
# reaches it only for pin access.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] $route_adjustment

# Route
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair on the routed estimates, the scan enable free for slew and hold, then route what moved. Slews are held
# a quarter under the limit, since the extracted slews at SS came out up to 25% over these estimates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# Repair setup once more, with the delay cells held. Hold repair on the routed estimates put delay cells on paths
# that were setup critical at another endpoint, and left the slow corner 133 ps short. Unheld, this repair sized
# a register file's delay cell up to a buffer and undid its hold fix.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
if {[llength $delay_cells]} {
  unset_dont_touch $delay_cells
}
puts "[llength $delay_cells] delay cells held through the last setup repair"

# Repair slew once more, with the delay cells held, since the hold repair puts them at the driver end of long
# nets after the first slew repair
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports scan_en]
if {[llength $delay_cells]} {
  unset_dont_touch $delay_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
global_connect
check_placement -verbose

# Check the layers of the clock trunk
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    dict set layers [[$guide getLayer] getName] 1
  }
  puts "Trunk net [$net getName] ([[$net getNonDefaultRule] getName]): [join [lsort [dict keys $layers]] { }]"
}

# Report and write
estimate_parasitics -global_routing
report_stage grt
report_clock_slews grt
report_units "global route" $reports/cells.txt
write_db $grt_db
