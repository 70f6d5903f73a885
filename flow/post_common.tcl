# Shared steps after placement

# Read the timing views of every corner
proc read_corner_views {} {
  global corners macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT SLVT} {
      foreach lib [corner_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the timing views of one corner alone, as a corner of that name
proc read_single_corner {corner} {
  global macro_libs
  define_corners $corner
  foreach vt {LVT SLVT} {
    foreach lib [corner_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Estimate wires, clock wires on the layer that the tree is routed on
proc set_wire_estimates {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Read the constraints of the built tree
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
}

# Find the clock pins of the memories, as the pins that a clock reaches
proc memory_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Read extracted parasitics into every corner
proc read_corner_parasitics {stem} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Print and keep the worst slack of each corner
proc report_stage {stage} {
  global corners reports
  set channel [open $reports/${stage}_timing.txt w]
  foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    puts $line
    puts $channel $line
  }
  set line [format "%s: setup TNS %.1f ps" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
  puts $channel $line
  close $channel
}

# Clock arrival at a pin in ps, per corner, midway between early and late
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend found $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}}]
}

# Centre of a pin or port in um
proc shape_centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Create and place a cell
proc add_cell {master_name name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a buffer between a net and all its loads, and return the new net that feeds them
proc insert_stage {master_name name net x y} {
  global block
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set inst [add_cell $master_name $name $x $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm connect $output
  }
  return $output
}

# Clock-path slew limit of the functional constraints, in ps
proc clock_path_limit {} {
  set channel [open constraints/func.sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+-clock_path\s} $text -> limit]} {
    error "constraints/func.sdc sets no clock-path slew limit"
  }
  return $limit
}

# Slew at every pin of the clock trees, worst over corners and edges, walking from the clock ports through each
# cell whose output carries a clock. Returns {pin cell slew} lists, slowest first.
proc clock_tree_slews {} {
  set block [ord::get_db_block]
  set readings {}
  set expanded {}
  set frontier {}
  foreach port {clk axi_clk} {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    lappend readings [list $port port [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]]
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set vertex [lindex [$pin vertices] 0]
        lappend readings [list [get_full_name $pin] [$master getName] \
          [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]]
        if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $expanded [$inst getName]]} {
          continue
        }
        dict set expanded [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && [llength [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] clocks]]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -real -decreasing -index 2 $readings]
}

# Print the slowest clock pins and those over the clock-path limit, and return the count over it
proc report_clock_slews {stage} {
  set limit [clock_path_limit]
  set readings [clock_tree_slews]
  set over [lmap reading $readings {expr {[lindex $reading 2] > $limit ? $reading : [continue]}}]
  puts [format "%s: %d clock pins, worst %.1f ps, %d over the %s ps clock-path limit" $stage [llength $readings] \
    [lindex $readings 0 2] [llength $over] $limit]
  foreach reading [lrange $readings 0 9] {
    lassign $reading name cell slew
    puts [format "  %-60s %-24s %6.1f" [string map {\\ {}} $name] $cell $slew]
  }
  return [llength $over]
}
