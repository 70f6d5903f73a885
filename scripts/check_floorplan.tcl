# Floorplan and scan check
source flow/config.tcl
source flow/common.tcl

# Read the placed database and the floorplan it started from
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/place_global.odb"}]
puts "Checking $placed against the floorplan and scan targets"
read_db $placed
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-26s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}
proc offenders {names} {
  return [expr {[llength $names] ? "but not [join $names {, }]" : ""}]
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $aspect_ratio) <= 0.05 && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "core %.2f x %.2f um, aspect %.3f, die %.2f x %.2f um" $core_width $core_height $aspect [um [$die dx]] [um [$die dy]]]

# Utilization at the floorplan, every flop at its scan twin's area
proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$floorplan_db findMaster [dict get $scan_swap [$master getName]]]
  }
  set start_area [expr {$start_area + [area_of $master]}]
}
set start_utilization [expr {$start_area / ($core_width * $core_height)}]

# A frozen core keeps the outline of the RTL freeze, which was drawn at the target. A later netlist may then fill
# it less, as release 1.2's gated banks do, but never more than the target allows.
set frozen [expr {[llength $frozen_core] && abs($core_width - [lindex $frozen_core 0] * $outline_grid) < 0.001 &&
  abs($core_height - [lindex $frozen_core 1] * $outline_grid) < 0.001}]
if {$frozen} {
  verdict "floorplan utilization" [expr {$start_utilization <= $utilization + 0.01}] \
    [format "%.1f%% with scan flops in the frozen core of the RTL freeze, drawn at %.0f%%" \
      [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
} else {
  verdict "floorplan utilization" [expr {abs($start_utilization - $utilization) <= 0.01}] \
    [format "%.1f%% with scan flops, target %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

# Utilization now
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts [format "%-26s info  %.1f%% of the core with taps, ties and repair" "placed utilization" \
  [expr {100 * $placed_area / ($core_width * $core_height)}]]

# Memory orientation, clock pin to the south, pins facing a channel
set turned {}
set clock_high {}
set blocked {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend turned "$name $orient"
    continue
  }
  set box [$macro getBBox]
  set clock_y {}
  set pin_x {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[string match *clk* [$mterm getName]]} {
      lappend clock_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  }
  foreach y $clock_y {
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      lappend clock_high $name
    }
  }
  set pins_west [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pin_x]}]
  if {$pins_west} {
    set face_low [expr {[$box xMin] - 2 * $macro_halo * $dbu}]
    set face_high [$box xMin]
  } else {
    set face_low [$box xMax]
    set face_high [expr {[$box xMax] + 2 * $macro_halo * $dbu}]
  }
  if {$face_low < [$core xMin] || $face_high > [$core xMax]} {
    lappend blocked $name
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $face_high && $face_low < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend blocked $name
    }
  }
}
verdict "memory orientation" [expr {[llength $turned] == 0}] "[llength $macros] memories in R0, MY, MX or R180 [offenders $turned]"
verdict "memory clock pins" [expr {[llength $clock_high] == 0}] "clock pins in the southern half [offenders [lsort -unique $clock_high]]"
verdict "memory pin channels" [expr {[llength $blocked] == 0}] "pin edges face open channels [offenders [lsort -unique $blocked]]"

# Keep-outs around the memories
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
verdict "memory keep-outs" [expr {$intruders == 0}] [format "%d cells within %.2f um of a memory" $intruders $macro_halo]

# Pin sides
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
  }
  return none
}
set sides {rx_* west scan_en west scan_in* west ref_* south out_* east scan_out* east s_axi_* north hop_* north axi_rst_n north clk south axi_clk south rst_n south}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_edge $bterm] ne $side} {
        lappend misplaced "$name [pin_edge $bterm]"
      }
      break
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "rx west, ref south, out east, AXI and hop north [offenders $misplaced]"
set far {}
foreach name {clk axi_clk} {
  set box [[lindex [[find_port $name] getBPins] 0] getBBox]
  if {[um [expr {[$box xMax] - [$core xMin]}]] > $clock_pin_start + $clock_pin_span} {
    lappend far $name
  }
}
verdict "clock pins" [expr {[llength $far] == 0}] "clk and axi_clk within [expr {$clock_pin_start + $clock_pin_span}] um of the southwest corner [offenders $far]"

# Scan chains, traced from each scan_in through buffers, hold delay cells and inverters
proc chain_step {net} {
  set queue [list $net]
  set ports {}
  for {set depth 0} {$depth < 12 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [string map {\\ {}} [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $load {}]
        }
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return [list "" $ports]
}
set chained {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set root [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  set net [[find_port "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [chain_step $net] next ends
    if {$next eq ""} {
      break
    }
    if {[dict exists $chained $next]} {
      lappend chain_faults "chain $index loops at [$next getName]"
      break
    }
    dict set chained $next $index
    if {[clock_root $next] ne $root} {
      lappend chain_faults "chain $index reaches [$next getName] on [clock_root $next]"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$index\]" ni $ends} {
    lappend chain_faults "chain $index ends at '$ends'"
  }
  if {$last ne "" && [reset_fed $last 2]} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage"
  }
  puts [format "  chain %d on %s: %d flops" $index $root $length]
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    incr unchained
  }
}
verdict "scan chains" [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "$chain_count chains, [dict size $chained] flops, $unchained left out [join $chain_faults {; }]"

# Layers
set top_signal [lindex [split [lindex $signal_layers end] M] end]
set top_clock [lindex [split [lindex $clock_layers end] M] end]
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set pin_top [tcl::mathfunc::max {*}[lmap layer [dict keys $pin_layers] {string range $layer 1 end}]]
verdict "signal layers" [expr {$top_signal <= 7 && $top_clock <= 7 && $pin_top <= 7}] \
  "signals to M$top_signal, clocks to M$top_clock, pins on [lsort [dict keys $pin_layers]]"
set strap_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set strap_layers $net_name [[$box getTechLayer] getName] 1
      }
    }
  }
}
set straps_ok 1
foreach net_name {VDD VSS} {
  foreach layer {M1 M2 M8 M9} {
    if {![dict exists $strap_layers $net_name $layer]} {
      set straps_ok 0
    }
  }
}
verdict "supply straps" $straps_ok "VDD on [lsort [dict keys [dict get $strap_layers VDD]]], VSS on [lsort [dict keys [dict get $strap_layers VSS]]]"

# Verdict
if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
