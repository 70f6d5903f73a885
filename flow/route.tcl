# Detailed route
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $route_threads

# Read the global route
read_db $grt_db
read_corner_views
read_tree_constraints

# Route on the layers of the global route
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1

# Fail on any open net. Markers are left to the ECO, which routes their nets again.
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "$markers router markers left"
report_design_area
write_db $route_db

# Extract the routed layout for the ECO, after the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef [file rootname $route_db]_$corner.spef
}
