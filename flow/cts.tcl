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

# Take the memory gates off the clock net. The tree builder would otherwise give the memories a macro tree of
# their own, clocked well before the registers that they talk to. Each gate stands in for its memory pin as a sink,
# and the net from the gate to the pin is left alone.
set memory_gates {}
foreach iterm [memory_clock_pins] {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_gate [[$driver getInst] getMaster]]} {
    error "memory clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
  }
  dict set memory_gates [$driver getInst] $iterm
  [[$driver getInst] findITerm CLK] disconnect
}
puts "[dict size $memory_gates] memory gates taken off the clock net"

# Find the channels between memory columns. Each is closed by memories on both sides, and at the north end by
# the core edge, so a clock net with loads in two channels either crosses the columns above M4 or runs round
# their south end, as the routed branches at the east edge did in run route6.
set channels {}
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  set spans {}
  set y_min 1e9
  set y_max -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
  }
  set spans [lsort -real -index 0 $spans]
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span left right
    if {$left - $reach >= $channel_min_width} {
      lappend channels [list $reach $left $y_min $y_max]
    }
    set reach [expr {max($reach, $right)}]
  }
}

# Split a set of clock pins into groups of at most a given size and spread, halving the longer side at the
# median until each group fits
proc split_pins {pins size spread} {
  set points [lmap iterm $pins {list $iterm {*}[shape_centre $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $spread} {
    return [list $pins]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}] $size $spread] \
    [split_pins [lmap point [lrange $sorted $half end] {lindex $point 0}] $size $spread]]
}

# The region of a point: the index of the channel that holds it, or -1 outside the channels
proc channel_of {x y} {
  global channels
  set index 0
  foreach channel $channels {
    lassign $channel left right bottom top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $index
    }
    incr index
  }
  return -1
}

# Give each register gate a copy for every group of its registers, on a stronger cell beside them, so that each
# copy clocks its group directly as a leaf buffer would, and take the copies off the clock net. The tree builder
# hangs gates on a tree of its own, which it balanced against the register tree with ten delay buffers, about
# 230 ps; and gates with a tree below them came out up to 146 ps after the free registers. No group spans two
# channels or a channel and the core.
set register_gates {}
set split_count 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]] || [dict exists $memory_gates $inst]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $register_gate_cell]
  set port [clock_root $inst]
  set output [[$inst findITerm GCLK] getNet]
  set regions {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [channel_of {*}[shape_centre $iterm]] $iterm
    }
  }
  set groups {}
  dict for {region pins} $regions {
    lappend groups {*}[split_pins $pins $gate_group_size $gate_group_spread]
  }
  [$inst findITerm CLK] disconnect
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$copy]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_$copy]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr split_count
    }
    set xs [lmap iterm $group {lindex [shape_centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [shape_centre $iterm] 1}]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
    $gate setPlacementStatus PLACED
    dict set register_gates $gate $port
    incr copy
  }
}
puts "[dict size $register_gates] register gates, $split_count of them copies, taken off the clock net"

# Stand flops in for each gate at its place, on the gate's clock, so that the tree builder clusters the gates
# with the registers around them and sizes the leaves for them. A gate's clock pin loads its leaf as much as 13
# flops do (5.94 fF against 0.46 fF), and with one stand-in a gate, in trial 10, leaves that took several gates
# clocked them up to 102 ps after the free registers.
set stand_ins {}
set index 0
dict for {inst port} $register_gates {
  lassign [shape_centre $inst] x y
  for {set copy 0} {$copy < $stand_ins_per_gate} {incr copy} {
    set stand_in [add_cell $stand_in_flop gate_sink_$index $x $y]
    [$stand_in findITerm CLK] connect [[$block findBTerm $port] getNet]
    dict lappend stand_ins $inst $stand_in
    incr index
  }
}

# Give each channel a root buffer at its open south end that takes the channel's register clock pins. The tree
# builder then builds a tree of its own below each root, inside the channel, and treats the root's input as one
# sink of the core tree.
set clock_net [[$block findBTerm clk] getNet]
set channel_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  lassign [shape_centre $iterm] x y
  foreach channel $channels {
    lassign $channel left right bottom top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      dict lappend channel_pins $channel $iterm
      break
    }
  }
}
set channel_roots {}
set index 0
dict for {channel pins} $channel_pins {
  lassign $channel left right bottom top
  set x [expr {($left + $right) / 2.0}]
  set root [add_cell $channel_root_buffer channel_root_$index $x [expr {$bottom + $channel_root_inset}]]
  set net [odb::dbNet_create $block channel_root_${index}_net]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Channel from x %.2f to %.2f um: %d register clock pins on %s" $left $right [llength $pins] [$root getName]]
  lappend channel_roots $root
  incr index
}

# Build the trees from the clock pins
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -obstruction_aware -dont_use_dummy_load
set_propagated_clock [all_clocks]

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

# Find the leaf buffer nearest to a point, among the leaves of a channel's own tree where the point lies in that
# channel, and return the net that feeds it, the leaf and its distance
proc nearest_leaf {x y leaves} {
  global channel_pins channel_roots channel_leaves
  set candidates $leaves
  foreach root $channel_roots channel [dict keys $channel_pins] {
    lassign $channel left right bottom top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set candidates [dict get $channel_leaves $root]
    }
  }
  set nearest ""
  set best 1e9
  foreach leaf $candidates {
    lassign [shape_centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  return [list [[$nearest findITerm A] getNet] $nearest $best]
}

# Hang each register gate on the leaf net of most of its stand-ins, and remove the stand-ins. The gate then comes one
# gate delay after the free registers on the same leaf, about 22 ps on ``ICGx8DC`` in SLVT into 12 fF at SS. Hung
# in the place of the leaf buffer instead, on the net above, the gates loaded those nets, which the tree builder
# had sized for one buffer, and their registers came a median 59.9 ps after the free registers.
dict for {inst group} $stand_ins {
  set counts {}
  foreach stand_in $group {
    set leaf [[$stand_in findITerm CLK] getNet]
    if {$leaf ne "NULL"} {
      dict incr counts [$leaf getName]
    }
    odb::dbInst_destroy $stand_in
  }
  if {![dict size $counts]} {
    error "the stand-ins of [$inst getName] were left off the clock tree"
  }
  [$inst findITerm CLK] connect [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
}
set pruned 0
while 1 {
  set dead {}
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || ![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      lappend dead $buffer
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach buffer $dead {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr pruned
  }
}
puts "$pruned tree buffers left without loads removed"
set channel_leaves {}
set inner_leaves {}
foreach root $channel_roots {
  dict set channel_leaves $root [leaf_buffers [[$root findITerm Y] getNet]]
  lappend inner_leaves {*}[dict get $channel_leaves $root]
}
set clock_leaves {}
foreach port {clk axi_clk} {
  dict set clock_leaves $port [lmap leaf [leaf_buffers [[$block findBTerm $port] getNet]] {expr {$leaf in $inner_leaves ? [continue] : $leaf}}]
}
set hung [dict size $stand_ins]
puts "$hung register gates hung on the register trees"

# Double spacing for the trunk. A double width is an even multiple of the minimum, which M4 to M7 forbid, and
# left jogs on M5, which may not bend.
create_ndr -name $trunk_rule -spacing [list [join $trunk_layers :] *2]

# Points every so far along an L-shaped path, vertical first or horizontal first, both ends included
proc trunk_points {start_x start_y end_x end_y vertical_first spacing} {
  set rise [expr {$end_y - $start_y}]
  set run [expr {$end_x - $start_x}]
  set length [expr {abs($rise) + abs($run)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set first [expr {$vertical_first ? abs($rise) : abs($run)}]
  set points {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    set along_first [expr {min($distance, $first)}]
    set along_second [expr {max(0.0, $distance - $first)}]
    if {$vertical_first} {
      set x [expr {$start_x + ($run < 0 ? -$along_second : $along_second)}]
      set y [expr {$start_y + ($rise < 0 ? -$along_first : $along_first)}]
    } else {
      set x [expr {$start_x + ($run < 0 ? -$along_first : $along_first)}]
      set y [expr {$start_y + ($rise < 0 ? -$along_second : $along_second)}]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Count the points that fall on a memory
proc points_on_memories {points} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$side / double($dbu)}}]
    }
  }
  set count 0
  foreach point $points {
    lassign $point x y
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        incr count
        break
      }
    }
  }
  return $count
}

# Buffer a trunk from a clock pin to the tree roots, with a buffer at the pin and one at least every so far, the
# last of them driving the roots. A buffer at the roots' end as well gave the trunk a fourth stage, and 125.5 ps
# against its budget of 100 in run route7 (trial 16). The tree builder leaves one long
# wire from the pin at the southwest corner to the roots near the middle of the sinks. The trunk runs vertically
# first, or horizontally first where less of its path, sampled every micron, lies over the memories.
proc build_trunk {port} {
  global block core dbu trunk_buffer trunk_spacing trunk_rule
  set net [[$block findBTerm $port] getNet]
  set points [lmap iterm [$net getITerms] {shape_centre $iterm}]
  set end_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [shape_centre [$block findBTerm $port]] start_x start_y
  set start_y [expr {max($start_y, [$core yMin] / double($dbu) + 1.0)}]
  set path [trunk_points $start_x $start_y $end_x $end_y 1 $trunk_spacing]
  set order "vertical first"
  set over [points_on_memories [trunk_points $start_x $start_y $end_x $end_y 1 1.0]]
  set other_over [points_on_memories [trunk_points $start_x $start_y $end_x $end_y 0 1.0]]
  if {$other_over < $over} {
    set path [trunk_points $start_x $start_y $end_x $end_y 0 $trunk_spacing]
    set order "horizontal first"
    set over $other_over
  }
  set path [lrange $path 0 end-1]
  set stage 0
  foreach point $path {
    set net [insert_stage $trunk_buffer ${port}_trunk_$stage $net {*}$point]
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr stage
  }
  puts [format "Trunk of %s: %d buffers, %s with %d um over the memories, to the tree roots at (%.1f, %.1f)" \
    $port $stage $order $over $end_x $end_y]
  return $net
}
set clock_tap [build_trunk clk]
set axi_tap [build_trunk axi_clk]

# Buffer the long clock wires that are left. This comes after the trunks, since a repair ahead of them buffers
# the wire from the clock pin to the tree roots, and the trunk then ends beside the pin.
repair_clock_nets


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

# Clock pins of the registers below a net, through the buffers of its tree, and through its clock gates if asked
proc pins_below {net {through_gates 0}} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$through_gates && [is_clock_gate $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential]} {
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

# Find the registers below each register gate and channel root, and the free registers, by clock
estimate_parasitics -placement
sta::worst_slack_cmd max
set gated {clk {} axi_clk {}}
dict for {inst port} $register_gates {
  dict set gated $port [$inst findITerm CLK] [pins_below [[$inst findITerm GCLK] getNet]]
}
# A channel root is judged by the registers that it clocks through its gates as well, since most of a channel's
# registers sit behind gate copies and come one gate later than the gates' clock pins (trial 15)
foreach root $channel_roots {
  dict set gated clk [$root findITerm A] [pins_below [[$root findITerm Y] getNet] 1]
}
set free {}
foreach port {clk axi_clk} {
  set all_gated {}
  foreach pin [concat {*}[dict values [dict get $gated $port]]] {
    dict set all_gated $pin 1
  }
  dict set free $port {}
  foreach pin [all_registers -clock $port -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate [$inst getMaster]] && ![dict exists $all_gated $pin]} {
      dict lappend free $port $pin
    }
  }
}
set free_pins [dict get $free clk]

# The gates and the channel roots can still clock their registers later than the free registers of their clock,
# the roots since the tree builder puts them on a tree of their own. Move clock inputs up their trees, one buffer at a time, while the
# pins that each clocks are clocked more than the limit after those free registers, and keep a move only where it
# brings them closer. The inputs move together in rounds, with one estimate of the parasitics after the moves of a
# round, since an estimate a move took 140 gates over half an hour.
proc move_up {sinks limit free_pins} {
  global balance_rounds
  set moves {}
  set active [dict keys $sinks]
  for {set round 0} {$round < $balance_rounds && [llength $active]} {incr round} {
    set reference [mean_arrival $free_pins]
    set lateness {}
    foreach input $active {
      dict set lateness $input [expr {[mean_arrival [dict get $sinks $input]] - $reference}]
    }
    set moved {}
    dict for {input late} $lateness {
      set driver [[$input getNet] getFirstOutput]
      if {$late <= $limit || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict set moved $input [list [$input getNet] $late]
      $input disconnect
      $input connect [[[$driver getInst] findITerm A] getNet]
    }
    estimate_parasitics -placement
    set reference [mean_arrival $free_pins]
    set now {}
    dict for {input entry} $moved {
      dict set now $input [expr {[mean_arrival [dict get $sinks $input]] - $reference}]
    }
    set active {}
    dict for {input entry} $moved {
      lassign $entry below late
      if {abs([dict get $now $input]) >= abs($late)} {
        $input disconnect
        $input connect $below
      } else {
        dict incr moves $input
        lappend active $input
      }
    }
    estimate_parasitics -placement
  }
  set reference [mean_arrival $free_pins]
  dict for {input pins} $sinks {
    set moved [expr {[dict exists $moves $input] ? [dict get $moves $input] : 0}]
    puts [format "%s: %d sinks, %.1f ps after the free registers, moved up %d buffers" \
      [[$input getInst] getName] [llength $pins] [expr {[mean_arrival $pins] - $reference}] $moved]
  }
}
set roots {}
foreach root $channel_roots {
  dict set roots [$root findITerm A] [dict get $gated clk [$root findITerm A]]
  dict unset gated clk [$root findITerm A]
}
move_up $roots $gated_late_limit $free_pins
dict for {port sinks} $gated {
  move_up $sinks $gate_late_limit [dict get $free $port]
}

# Hang each memory gate on the register tree, beside its memory pin and fed from the net that feeds the nearest
# leaf buffer, so that the memory sees as many stages as the registers around it. A gate inside a channel takes a
# leaf of that channel's tree, since a branch from outside would run round the memory columns.
dict for {gate pin} $memory_gates {
  set memory [$pin getInst]
  lassign [shape_centre $pin] pin_x pin_y
  set box [$memory getBBox]
  set outside [expr {abs($pin_x - [$box xMin] / double($dbu)) < abs($pin_x - [$box xMax] / double($dbu)) ? -$memory_pin_clearance : $memory_pin_clearance}]
  set gate_x [expr {($outside < 0 ? [$box xMin] : [$box xMax]) / double($dbu) + $outside}]
  lassign [nearest_leaf $gate_x $pin_y [dict get $clock_leaves clk]] parent nearest best
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  puts [format "  %s for %s/%s on %s (leaf %s, %.1f um away)" [$gate getName] [$memory getName] \
    [[$pin getMTerm] getName] [$parent getName] [$nearest getName] $best]
}
global_connect
estimate_parasitics -placement

# A memory's heavier pin load clocks it somewhat after the flops around it. In run release1 the register files
# ring[8] and ring[9] were clocked 64 ps after the mean of the flops, and set the tree's insertion at 365.8 ps:
# move the gate of a memory pin that is clocked more than the limit after the free registers up the tree, as the
# bank gates are. Early memories are not moved here; the delays after the splits take those far before the mean.
set memory_sinks {}
dict for {gate pin} $memory_gates {
  dict set memory_sinks [$gate findITerm CLK] [list [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
}
move_up $memory_sinks $memory_late_limit $free_pins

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
  # Each stage stands beside the tree root that it feeds, so that the trunk's last buffer, not a small balance
  # buffer, drives the wire from the trunk to the root (73.6 ps at the root's input in trial 19)
  set root [lindex [lmap iterm [$axi_tap getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  lassign [$root getLocation] x y
  set axi_tap [insert_stage $balance_buffer axi_clk_balance_$step $axi_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  global_connect
  estimate_parasitics -placement
  incr step
}
if {$axi_mean - $core_mean > $balance_tolerance} {
  puts [format "Warning: the axi_clk crossing registers are clocked %.1f ps after the clk ones" [expr {$axi_mean - $core_mean}]]
}

# Split the clock branches and leaves whose loads see more than the ECO's slew limits on the placement estimates,
# so that the tree meets the clock-path limit before routing. The ECO's splits on its extraction stay as a fallback.
# Each pass judges the tree that the last one left, and the pass after the last split only judges.
source flow/eco_slew.tcl
proc split_tree {prefix} {
  global block branch_slew_limit leaf_slew_limit tree_split_passes
  for {set pass 1} {1} {incr pass} {
    # Time the tree again before reading its slews, which the reads alone do not bring up to date. Without it
    # each pass in run route11 judged the slews of the pass before: every copy of pass 1 read exactly what its
    # branch had read, and the tree stage ended with 4 gates at 148 to 179 ps on a branch that the passes called
    # clean.
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set slow_branches [find_slow_branches $block $branch_slew_limit]
    set slow_leaves [find_slow_leaves $block $leaf_slew_limit]
    puts "Tree pass $pass: [llength $slow_branches] clock branches over $branch_slew_limit ps and\
      [llength $slow_leaves] clock leaves over $leaf_slew_limit ps"
    if {(![llength $slow_branches] && ![llength $slow_leaves]) || $pass > $tree_split_passes} {
      break
    }
    split_branches $block $slow_branches ${prefix}_$pass
    split_leaves $block $slow_leaves ${prefix}_$pass
    global_connect
  }
}
split_tree tree

# Delay the groups that the finished tree clocks early: each leaf buffer, gate copy or memory gate whose clk sinks
# are clocked more than the limit before the mean of all clk registers gets a buffer in front of its clock input.
# This comes after the splits, since a split's copy clocks its loads earlier, and a delay, unlike a move up the
# tree, takes no load onto the nets above. A delay is kept only where it brings its group closer to the mean and
# the group's latest sink no later than the latest sink before the delays. One round only: a second round of
# delays, in trial 18, made other groups later by 7.7 ps.
proc clock_groups {clk_pins} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match BUF* [$master getName]]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      set load [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$load isBlock] || [$load isSequential] && ![is_clock_gate $load])} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $clk_pins [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
    if {[llength $pins]} {
      dict set found $input $pins
    }
  }
  return $found
}
proc latest_arrival {pins} {
  global corners
  set latest 0.0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals [lindex $corners 0]]} {
      set latest [expr {max($latest, [dict get $arrivals [lindex $corners 0]])}]
    }
  }
  return $latest
}
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clk_pins [get_full_name $pin] $pin
}
estimate_parasitics -placement
set reference [mean_arrival [dict values $clk_pins]]
set latest [latest_arrival [dict values $clk_pins]]
set delays {}
set index 0
dict for {input pins} [clock_groups $clk_pins] {
  set early [expr {[mean_arrival $pins] - $reference}]
  if {$early >= -$early_limit} {
    continue
  }
  set net [$input getNet]
  lassign [[$input getInst] getLocation] x y
  set buffer [add_cell $early_delay_buffer early_delay_$index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set output [odb::dbNet_create $block early_delay_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  dict set delays $input [list $net $buffer $output $early $pins]
  incr index
}
estimate_parasitics -placement
set kept 0
dict for {input entry} $delays {
  lassign $entry net buffer output early pins
  set now [expr {[mean_arrival $pins] - $reference}]
  if {abs($now) >= abs($early) || [latest_arrival $pins] > $latest} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } else {
    incr kept
    puts [format "%s: %d sinks, %.1f ps before the mean, %.1f after a delay buffer" [[$input getInst] getName] \
      [llength $pins] [expr {-$early}] [expr {-$now}]]
  }
}
puts [format "%d of %d early groups delayed, against a mean of %.1f ps and a latest sink at %.1f ps" $kept \
  [dict size $delays] $reference $latest]
split_tree tree_delayed

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Stop on a clock pin over the clock-path limit on the estimates, since the extracted slews come out higher
if {[report_clock_slews tree]} {
  write_db $build/cts_failed.odb
  error "the clock tree leaves pins over the clock-path slew limit on the placement estimates (tree in cts_failed.odb)"
}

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
