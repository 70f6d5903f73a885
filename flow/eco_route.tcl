# ECO route, in a session of its own after the repairs of flow/eco.tcl, which leave the repaired layout with the
# wires of the touched nets taken off and their global routes saved
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
source flow/detail.tcl
source flow/cut_search.tcl
set_thread_count $route_threads

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
set output_db [expr {$pass == $eco_passes ? $eco_db : "[file rootname $eco_db]_$pass.odb"}]
set repaired_db [file rootname $eco_db]_${pass}_repaired.odb
set eco_drc_report $reports/eco_${pass}_drc.rpt

# The repair session writes no repaired layout when it found nothing to fix and kept the routed one
if {![file exists $repaired_db]} {
  if {![file exists $output_db]} {
    error "ECO pass $pass left neither a repaired layout nor its output"
  }
  puts "ECO pass $pass changed nothing; [file tail $output_db] stands"
  exit
}
read_db $repaired_db
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]

# Route them in detail, then take off the blockages that the last pass put on router cuts too close to a cell's
# cut (flow/cut_search.tcl)
route_unrouted $block $eco_drc_report "ECO route"
clear_cut_blockages $block

# Count the markers left, which the sign-off's routing check judges on the final layout
set markers [count_markers $eco_drc_report]
puts "$markers router markers left after ECO pass $pass, listed in $eco_drc_report"
check_placement -verbose
report_units "ECO pass $pass" $reports/cells.txt
write_db $output_db

# Extract the layout that this pass leaves, after the database is written, since extraction drops the router's
# patches. The next pass repairs on it, and its figures are those that the final stage will read.
read_corner_views
read_tree_constraints
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef [file rootname $output_db]_$corner.spef
}
read_corner_parasitics [file rootname $output_db]
report_stage eco_${pass}_after
file delete $repaired_db
