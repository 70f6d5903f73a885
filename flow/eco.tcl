# Timing ECO on the routed layout
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $route_threads

# Read the routed layout with its extracted parasitics
read_db $route_db
read_corner_views
read_tree_constraints
read_corner_parasitics [file rootname $route_db]
set_wire_estimates
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
report_stage eco_before
set block [ord::get_db_block]

# Stop here when nothing is left to fix
set missing 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set missing 1
  }
}
if {!$missing} {
  puts "No setup or hold miss at any corner; the routed layout stands"
  write_db $eco_db
  exit
}

# Note every cell's master and place, and lock them, so that only new and resized cells move
set locked {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair setup, then hold with the delay cells
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose cells were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the ECO route left nets unrouted"
}
check_placement -verbose
report_units "ECO" $reports/cells.txt
write_db $eco_db
