# Clock tree
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $threads

# Read the placed design at both corners
read_db $place_db
read_corner_views
read_constraints constraints/func.sdc
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Remove the buffers that synthesis left on nets named after the scan outputs. Stitching moved the ports to new
# nets, so these drive nothing, and the netlist would give each scan output a second driver.
foreach net [$block getNets] {
  if {![regexp {^scan_out\\\[[0-9]+\\\]$} [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "Removing [[$iterm getInst] getName], which drives only [$net getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Take the memory clock pins off the clock net. The tree builder would otherwise give the memories a macro tree of
# their own, clocked well before the registers that they talk to.
set memory_pins {}
foreach iterm [memory_clock_pins] {
  dict lappend memory_pins [$iterm getInst] $iterm
  $iterm disconnect
}
puts "[llength [concat {*}[dict values $memory_pins]]] clock pins of [dict size $memory_pins] memories taken off the clock net"

# Build the trees from the clock pins
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -obstruction_aware -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Double spacing for the trunk. A double width is an even multiple of the minimum, which M4 to M7 forbid, and
# left jogs on M5, which may not bend.
create_ndr -name $trunk_rule -spacing [list [join $trunk_layers :] *2]

# Buffer a trunk from a clock pin to the tree roots, north first and then east. The tree builder leaves one long
# wire from the pin at the southwest corner to the roots near the middle of the sinks.
proc build_trunk {port} {
  global block core dbu trunk_buffer trunk_spacing trunk_rule
  set net [[$block findBTerm $port] getNet]
  set points [lmap iterm [$net getITerms] {shape_centre $iterm}]
  set end_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [shape_centre [$block findBTerm $port]] start_x start_y
  set start_y [expr {max($start_y, [$core yMin] / double($dbu) + 1.0)}]
  set rise [expr {$end_y - $start_y}]
  set run [expr {$end_x - $start_x}]
  set length [expr {abs($rise) + abs($run)}]
  set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= abs($rise)} {
      set x $start_x
      set y [expr {$start_y + ($rise < 0 ? -$distance : $distance)}]
    } else {
      set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
      set y $end_y
    }
    set net [insert_stage $trunk_buffer ${port}_trunk_$stage $net $x $y]
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  puts [format "Trunk of %s: %d buffers over %.1f um to the tree roots at (%.1f, %.1f)" $port $stages $length $end_x $end_y]
  return $net
}
set clock_tap [build_trunk clk]
set axi_tap [build_trunk axi_clk]

# Find the tree buffers that drive register clock pins
proc leaf_buffers {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$master isSequential] && ![is_clock_gate $master]} {
          if {$driver ne "NULL" && [$driver getInst] ni $leaves} {
            lappend leaves [$driver getInst]
          }
        } elseif {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Mean clock arrival over a set of clock pins at the slow corner
proc mean_arrival {pins} {
  global corners
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set untimed {}
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals [lindex $corners 0]]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set sum [expr {$sum + [dict get $arrivals [lindex $corners 0]]}]
    incr count
  }
  if {[llength $untimed]} {
    puts "Warning: no clock arrival at [llength $untimed] of [llength $pins] clock pins, such as [lrange $untimed 0 2]"
  }
  if {!$count} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Clock pins of the registers below a clock gate, through the buffers of its tree
proc gated_pins {gate} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[string match BUF* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The tree builder puts the clock gates on a tree of their own, balanced with delay buffers, and the registers
# below a gate came out about 55 ps after the others. Move each gate's clock input up its tree, one buffer at a
# time, while its registers are clocked more than a limit after the free registers, and keep a move only where
# it brings them closer.
estimate_parasitics -placement
sta::worst_slack_cmd max
set gates [lmap inst [$block getInsts] {expr {[is_clock_gate [$inst getMaster]] ? $inst : [continue]}}]
set gated {}
foreach gate $gates {
  dict set gated $gate [gated_pins $gate]
}
set free_pins {}
set all_gated {}
foreach pin [concat {*}[dict values $gated]] {
  dict set all_gated $pin 1
}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock] && ![is_clock_gate [$inst getMaster]] && ![dict exists $all_gated $pin]} {
    lappend free_pins $pin
  }
}
set free_mean [mean_arrival $free_pins]
# Move a clock input up its tree, one buffer at a time, while the pins that it clocks are clocked more than the
# limit after the reference, and keep a move only where it brings them closer. Returns the moves and the lateness.
proc move_up {input pins reference limit} {
  set late [expr {[mean_arrival $pins] - $reference}]
  set moves 0
  while {$late > $limit} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set below [$input getNet]
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $pins] - $reference}]
    if {abs($moved) >= abs($late)} {
      $input disconnect
      $input connect $below
      estimate_parasitics -placement
      break
    }
    set late $moved
    incr moves
  }
  return [list $moves $late]
}
dict for {gate pins} $gated {
  lassign [move_up [$gate findITerm CLK] $pins $free_mean $gated_late_limit] moves late
  puts [format "Clock gate %s: %d registers, %.1f ps after the free registers, moved up %d buffers" \
    [$gate getName] [llength $pins] $late $moves]
}

# Hang each memory on the register tree: a buffer beside its clock pins, fed from the net that feeds the nearest
# leaf buffer, so that the memory sees as many buffer stages as the registers around it
set leaves [leaf_buffers $clock_tap]
puts "[llength $leaves] leaf buffers on the core tree"
set index 0
set memory_buffers {}
dict for {memory pins} $memory_pins {
  lassign [shape_centre [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set best 1e9
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set box [$memory getBBox]
  set outside [expr {abs($pin_x - [$box xMin] / double($dbu)) < abs($pin_x - [$box xMax] / double($dbu)) ? -$memory_pin_clearance : $memory_pin_clearance}]
  set edge [expr {($outside < 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
  set name memory_clock_$index
  set buffer [add_cell $memory_clock_buffer $name [expr {$edge + $outside}] $pin_y]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  puts [format "  %s on %s (leaf %s, %.1f um away)" [$memory getName] [$parent getName] [$nearest getName] $best]
  dict set memory_buffers $memory $buffer
  incr index
}
global_connect
estimate_parasitics -placement

# A memory's heavier pin load clocks it somewhat after the flops around it. In run release1 the register files
# ring[8] and ring[9] were clocked 64 ps after the mean of the flops, and set the tree's insertion at 365.8 ps:
# move the buffer of a memory that is clocked more than the limit after the free registers up the tree, as the
# clock gates are. Early memories stay, since the context memories' inputs need the time.
set free_mean [mean_arrival $free_pins]
foreach {memory buffer} $memory_buffers {
  set pins [lmap iterm [dict get $memory_pins $memory] {sta::find_pin [$memory getName]/[[$iterm getMTerm] getName]}]
  lassign [move_up [$buffer findITerm A] $pins $free_mean $memory_late_limit] moves late
  puts [format "Memory %s: %.1f ps after the free registers, its clock buffer moved up %d buffers" \
    [$memory getName] $late $moves]
}

# Find the registers that a register reaches through logic, forward or back
proc partners {register forward} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] ne "NULL" && ($forward ? [$iterm isOutputSignal] : [$iterm isInputSignal] && ![$iterm isClocked])} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set found $inst 1
        } elseif {![$master isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Find the registers on each side of the crossing between the clocks
set core_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set core_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
}
set axi_crossing {}
set core_crossing {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach other [concat [partners $register 1] [partners $register 0]] {
    if {[dict exists $core_registers $other]} {
      dict set core_crossing $other [dict get $core_registers $other]
      dict set axi_crossing $register $pin
    }
  }
}
puts "[dict size $axi_crossing] axi_clk registers cross to [dict size $core_crossing] clk registers"

# Delay the AXI tree at its root until its crossing registers are clocked with the core ones
set step 0
while 1 {
  sta::worst_slack_cmd max
  set core_mean [mean_arrival [dict values $core_crossing]]
  set axi_mean [mean_arrival [dict values $axi_crossing]]
  puts [format "Crossing registers: clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
  if {$core_mean - $axi_mean <= $balance_tolerance} {
    break
  }
  set driver [[$axi_tap getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set axi_tap [insert_stage $balance_buffer axi_clk_balance_$step $axi_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  global_connect
  estimate_parasitics -placement
  incr step
}
if {$axi_mean - $core_mean > $balance_tolerance} {
  puts [format "Warning: the axi_clk crossing registers are clocked %.1f ps after the clk ones" [expr {$axi_mean - $core_mean}]]
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Read the constraints again, now that port budgets can count from the built tree
read_tree_constraints
report_stage tree

# Repair slew, capacitance and fanout with the scan enable free, since its net reaches every flop
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization

# Repair hold at both corners with the delay cells, which the platform bars. The scan enable is freed for it, so
# that the shift paths are repaired too, and held low again after.
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]

# Delay the memory inputs on their shared nets first, one chain for all the memory pins of a net. Hold repair
# would otherwise put a chain on each memory pin.
set memory_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict lappend memory_nets [$net getName] [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set delayed 0
for {set stage 0} {$stage < $memory_hold_stages} {incr stage} {
  set added 0
  dict for {net pins} $memory_nets {
    set slack [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    if {$slack < $hold_margin} {
      insert_buffer -buffer_cell $memory_hold_cell -load_pins $pins \
        -buffer_name memory_hold_${stage}_$added -net_name memory_hold_net_${stage}_$added
      incr added
    }
  }
  puts "Memory hold stage $stage: $added delay cells on [dict size $memory_nets] shared nets"
  incr delayed $added
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
puts "$delayed delay cells on the shared memory input nets"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# Legalize and write
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts
report_units "clock tree" $reports/cells.txt
write_db $cts_db
