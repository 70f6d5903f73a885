# Timing ECO on the routed layout
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
source flow/eco_slew.tcl
set_thread_count $route_threads

# Read the routed layout with its extracted parasitics. The first pass starts from the route and each later pass
# from the one before, so that it repairs on the parasitics of the wires that the pass before left.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
set input_db [expr {$pass == 1 ? $route_db : "[file rootname $eco_db]_[expr {$pass - 1}].odb"}]
set output_db [expr {$pass == $eco_passes ? $eco_db : "[file rootname $eco_db]_$pass.odb"}]
set drc_report [expr {$pass == 1 ? "$reports/route_drc.rpt" : "$reports/eco_[expr {$pass - 1}]_drc.rpt"}]
set eco_drc_report $reports/eco_${pass}_drc.rpt
set repaired_db [file rootname $eco_db]_${pass}_repaired.odb
file delete -force $repaired_db
read_db $input_db
read_corner_views
read_tree_constraints
read_corner_parasitics [file rootname $input_db]
set_wire_estimates
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] $route_adjustment
report_stage eco_${pass}_before
set block [ord::get_db_block]

# Remove the buffers that synthesis left on nets named after the scan outputs. Stitching moved the ports to new
# nets, so these drive nothing, and the written netlist would give each scan output a second driver.
set cleared {}
foreach net [$block getNets] {
  if {![regexp {^scan_out\\?\[[0-9]+\\?\]$} [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set cleared [[$input getNet] getName] [$input getNet]
        }
      }
      puts "Removing [$inst getName], which drives only [$net getName]"
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Remove the tie cells that fed only those buffers
dict for {name net} $cleared {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      puts "Removing [[$iterm getInst] getName], which drove only the removed buffer"
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    dict unset cleared $name
    dict set cleared $name removed
  }
}

# Take the wires off the nets that the router left markers on, so that they are routed again. A trunk net with a
# non-default rule can leave a jog on M4 or M5 that the rect-only rule forbids: route such a net at the
# layer's own width.
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set type ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "the route's marker report names a net that the layout lacks: $name"
      }
      if {$type eq "Rect Only" && [$net getNonDefaultRule] ne "NULL"} {
        puts "Dropping rule [[$net getNonDefaultRule] getName] from [$net getName], which broke the rect-only rule"
        $net setNonDefaultRule NULL
      }
      dict set cleared [$net getName] $net
    }
  }
  close $channel
  puts "[dict size $cleared] nets cleared for the ECO route"
}

# On the last pass, block the router cuts that come too close to a cell's cut and route their nets again, so that
# the route that follows reaches those pins elsewhere (flow/cut_search.tcl; the blockages come off after it)
if {$pass == $eco_passes} {
  source flow/cut_search.tcl
  file delete -force $reports/eco_cuts.txt
  set cleared [dict merge $cleared [block_close_cuts $block "ECO pass $pass" $reports/eco_cuts.txt]]
}

# Find the clock branches and leaves whose loads see too slow an edge on the extracted wires, and the signal nets
# that do
set slow_branches [find_slow_branches $block $branch_slew_limit]
set slow_leaves [find_slow_leaves $block $leaf_slew_limit]
set slow_nets [find_slow_nets $block $signal_slew_limit]

# The last pass changes no clock net: its splits would come after its own repairs, and no extraction would time
# them. In run route11 the second and then last pass split a branch after its hold repair, and the final layout
# missed hold at FF by 2.9 ps. Slow branches that this pass finds are left to the sign-off's clock-slew check.
if {$pass == $eco_passes && ([llength $slow_branches] || [llength $slow_leaves])} {
  puts "The last pass splits no clock net; left: [join [concat $slow_branches $slow_leaves] {, }]"
  set slow_branches {}
  set slow_leaves {}
}
puts "[llength $slow_branches] clock branches over $branch_slew_limit ps, [llength $slow_leaves] clock leaves over\
  $leaf_slew_limit ps and [llength $slow_nets] signal nets over $signal_slew_limit ps"

# Stop here when nothing is left to fix
set missing 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set missing 1
  }
}
if {!$missing && ![dict size $cleared] && ![llength $slow_branches] && ![llength $slow_leaves] && ![llength $slow_nets]} {
  puts "No setup or hold miss at any corner; the routed layout stands"
  write_db $output_db
  foreach corner $corners {
    file copy -force [file rootname $input_db]_$corner.spef [file rootname $output_db]_$corner.spef
  }
  exit
}

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold with the delay cells, on the extracted wires. Setup repair only resizes and swaps:
# rebuffering reads the global routes, which a routed database read back lacks (RSZ-0074), and buffer removal
# crashed in its slew estimate. The changes come after the incremental route starts, so that it routes their
# nets again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization -skip_buffering \
  -skip_buffer_removal
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Split the slow clock branches, then the slow leaves, whose copies are then fed from the branches' copies, and
# buffer the slow signal nets. This comes after the repairs, because a net that loses or gains pins keeps only
# part of its extracted wire and a new net has none: in run release1_0 the second pass's splits clocked a launch
# register 2.6 ps early, so the setup repair saw no miss at -0.6 ps, and the hold repair started from -45.3 ps at
# FF against -3.4 ps on the extraction. The next extraction times the splits.
set cleared [dict merge $cleared [split_branches $block $slow_branches eco_$pass]]
set cleared [dict merge $cleared [split_leaves $block $slow_leaves eco_$pass]]
set cleared [dict merge $cleared [buffer_nets $block $slow_nets $slew_buffer eco_$pass]]

# Lock the cells that the repairs left as they were, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $locked] cells locked; the rest are new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose cells were added, resized, moved or removed
set touched $cleared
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
  if {$net ne "removed" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets to route again"

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion
global_connect

# Write the repaired layout for the ECO route, which runs in a session of its own (flow/eco_route.tcl). The
# router's memory grows to about 43 GB on this design, and in run route5 the extracted parasitics and timing data
# that this session holds took the first ECO pass over the machine's 47 GB.
write_db $repaired_db
