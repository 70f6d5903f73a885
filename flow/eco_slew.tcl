# Slew repairs for the ECO, made on the extracted parasitics of the layout that the pass reads. repair_design
# cannot run on a routed database read back (RSZ-0074) and judges nets by estimates, which miss the detours that
# the router takes in crowded areas: in the release run a hold delay cell drove 82.7 um of wire to pins 26 um
# away, and a clock leaf over a 29 by 6 um box got 116.5 um of wire, 96 um of it on M2 and M3.

# Clock sinks are judged at 48 ps, 12 ps under the 60 ps clock pin limit, and signal pins at 280 ps, 40 ps under
# the cells' 320 ps. The margins cover the difference between this extraction and the sign-off's, and the slew
# that a rerouted net can gain.
set leaf_slew_limit 48.0
set signal_slew_limit 280.0

# Branch nets, whose loads are mostly the leaf buffers and the memory clock buffers, are judged at 60 ps at their
# loads.
# Run route5 read 38 to 50 ps at the loads of most branches, and 134 to 144 ps at the register files, where a
# branch buffer in one channel between register-file columns fed leaf buffers in the next channel but one: its
# wire went round the columns, since their blockages take M1 to M4, and gave 72 ps from branch to leaf input.
set branch_slew_limit 60.0
set slew_buffer BUFx4_ASAP7_75t_L

# Worst slew at a pin over both edges and all corners, in ps
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# The STA pin of an instance terminal
proc iterm_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The driving terminal of a net, or NULL if a port or nothing drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Worst slew over a net's driver output and its loads
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [pin_slew [iterm_pin $iterm]]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock leaves whose sinks see more than the limit, each with its worst slew
proc find_slow_leaves {block limit} {
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || !([string match clknet_leaf_* [$net getName]] || [string match *_leaf_net_* [$net getName]])} {
      continue
    }
    if {[net_driver $net] eq "NULL"} {
      continue
    }
    set worst [net_worst_slew $net]
    if {$worst > $limit} {
      lappend slow [list $net $worst]
    }
  }
  return $slow
}

# The input terminal of a clock buffer, or NULL
proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a point in database units lies on a memory
proc on_memory {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Move some loads of a clock net to a copy of its driving buffer, fed from the same input net. The copy and its
# net take the names given. Returns the nets whose wires must go.
proc move_to_copy {block net moved name net_name} {
  set buffer [[net_driver $net] getInst]
  set input [buffer_input $buffer]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] -> x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $moved]}]
  set centre_y [expr {$sum_y / [llength $moved]}]

  # Place the copy halfway from the buffer to the centre of the moved loads, so that the input net and the copy
  # each drive half the distance. A copy at the centre of its loads left the whole distance on the input net, and
  # in a tree-stage trial that net then read 88.6 ps at the copy. Where halfway lies on a memory, the copy goes
  # further toward the loads.
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach share {0.5 0.75 1.0} {
    set x [expr {round($buffer_x + $share * ($centre_x - $buffer_x))}]
    set y [expr {round($buffer_y + $share * ($centre_y - $buffer_y))}]
    if {![on_memory $block $x $y]} {
      break
    }
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  return [dict create [$net getName] $net [$output getName] $output [[$input getNet] getName] [$input getNet]]
}

# Halve the loads of a buffer across the longer side of their box, and return the half whose centre is farther
# from the buffer
proc far_half {buffer loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] [expr {$axis + 1}]]}]]
  set half [expr {[llength $sorted] / 2}]
  set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set origin [lindex [$buffer getLocation] $axis]
  set centres [lmap part $parts {expr {([lindex $part 0 1] + [lindex $part end 1]) / 2.0}}]
  set far [expr {abs([lindex $centres 1] - $origin) > abs([lindex $centres 0] - $origin) ? 1 : 0}]
  return [lmap item [lindex $parts $far] {lindex $item 0}]
}

# Split each slow clock leaf: a copy of the leaf buffer, fed from the same branch and placed toward the half of the
# sinks farther from the buffer, drives that half on a net of its own. New cells and nets are named
# after the prefix. Returns the nets whose wires must go.
proc split_leaves {block slow prefix} {
  set changed {}
  set count 0
  foreach entry $slow {
    lassign $entry net worst
    set driver [net_driver $net]
    set buffer [$driver getInst]
    set input [buffer_input $buffer]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength $sinks] < 2} {
      continue
    }
    set moved [far_half $buffer $sinks]
    incr count
    set changed [dict merge $changed [move_to_copy $block $net $moved ${prefix}_leaf_$count ${prefix}_leaf_net_$count]]
    puts [format "Leaf %s: %.1f ps at its sinks; %d of its %d sinks moved to %s" [$net getName] $worst \
      [llength $moved] [llength $sinks] ${prefix}_leaf_$count]
  }
  puts "$count clock leaves split"
  return $changed
}

# Clock branches whose loads see more than the limit: nets driven by a clock buffer other than the leaves, each
# with its slow loads and its worst slew
proc find_slow_branches {block limit} {
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # Take every buffer-driven clock net but the leaves, which have limits of their own, since a branch can carry
    # a register as well
    if {[string match clknet_leaf_* [$net getName]] || [string match *_leaf_net_* [$net getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} {
      continue
    }
    set worst 0.0
    set over {}
    foreach iterm $loads {
      set slew [pin_slew [iterm_pin $iterm]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend over $iterm
      }
    }
    if {[llength $over]} {
      lappend slow [list $net $over $worst [llength $loads]]
    }
  }
  return $slow
}

# Split each slow clock branch: a copy of the branch buffer, fed from the same input net and placed toward the
# slow loads, drives those loads on a net of its own, so that the branch's long wire to them goes. Where all
# the loads are slow but the branch buffer's input is not, the wire itself is too long, and the copy takes the
# half of the loads farther from the buffer. A branch whose input is slow too is left, since the split of the
# net above it moves it. Returns the nets whose wires must go.
proc split_branches {block slow prefix} {
  set changed {}
  set count 0
  foreach entry $slow {
    lassign $entry net over worst loads
    set buffer [[net_driver $net] getInst]
    set input [buffer_input $buffer]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    if {[llength $over] == $loads} {
      set input_slew [pin_slew [iterm_pin $input]]
      if {$input_slew > $::branch_slew_limit} {
        puts [format "Branch %s: %.1f ps at all its %d loads and %.1f ps at its input; left" \
          [$net getName] $worst $loads $input_slew]
        continue
      }
      set over [far_half $buffer $over]
    }
    incr count
    set changed [dict merge $changed [move_to_copy $block $net $over ${prefix}_branch_$count ${prefix}_branch_net_$count]]
    puts [format "Branch %s: %.1f ps at its loads; %d of its %d loads moved to %s" [$net getName] $worst \
      [llength $over] $loads ${prefix}_branch_$count]
  }
  puts "$count clock branches split"
  return $changed
}

# Signal nets whose driver or loads see more than the limit, each with its driver and worst slew
proc find_slow_nets {block limit} {
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL} || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst [net_worst_slew $net]
    if {$worst > $limit} {
      lappend slow [list $net $driver $worst]
    }
  }
  return $slow
}

# Put a buffer beside the driver of each slow signal net, so that the buffer, not the driver, carries the net's
# wire. Returns the nets whose wires must go.
proc buffer_nets {block slow master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set changed {}
  set count 0
  foreach entry $slow {
    lassign $entry net driver worst
    incr count
    set buffer [odb::dbInst_create $block $master ${prefix}_slew_$count]
    lassign [$driver getAvgXY] -> x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_slew_net_$count]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    puts [format "Net %s: %.1f ps behind %s (%s); %s now drives its %d loads" [$net getName] $worst \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [$buffer getName] [llength $loads]]
    dict set changed [$net getName] $net
    dict set changed [$output getName] $output
  }
  puts "$count signal nets buffered"
  return $changed
}
