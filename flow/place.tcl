# Placement
source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# Read the scan netlist at the slow corner
read_db $build/scan.odb
read_views SS
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Wire estimates and cell choice
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $place_dont_use

# Bound the fanout in the flow only, so that repair builds trees for scan_en and the resets instead of long chains
set_max_fanout $max_fanout [current_design]

# Place globally
global_placement -density $place_density -timing_driven -routability_driven

# Tell whether a flop's data input sees another flop within a few gates
proc fanin_contains {inst source depth} {
  set d_net [[$inst findITerm D] getNet]
  set frontier [list $d_net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {$driver eq $source} {
          return 1
        }
        if {![[$driver getMaster] isSequential]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}
# Find the one flop that a flop alone feeds, within a few gates
proc next_stage {inst} {
  set sinks {}
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]]} {
        return ""
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          dict set sinks $load 1
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier] || [dict size $sinks] != 1} {
    return ""
  }
  return [lindex [dict keys $sinks] 0]
}
# Order the first stages by their feed, then follow the later stages
proc stage_order {stages} {
  set ordered {}
  while {[llength $stages]} {
    set first ""
    foreach stage $stages {
      set fed 0
      foreach other $stages {
        if {$other ne $stage && [fanin_contains $stage $other 2]} {
          set fed 1
        }
      }
      if {!$fed} {
        set first $stage
        break
      }
    }
    if {$first eq ""} {
      set first [lindex $stages 0]
    }
    lappend ordered $first
    set stages [lsearch -all -inline -not -exact $stages $first]
  }
  set last [lindex $ordered end]
  while {[set next [next_stage $last]] ne "" && $next ni $ordered} {
    lappend ordered $next
    set last $next
  }
  return $ordered
}
# Group the scan flops by clock, keeping each synchronizer's stages together and in order
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root ni {clk axi_clk}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
  if {[reset_fed $inst 2]} {
    dict lappend first_stages $root $inst
  }
}
set domains {}
dict for {root members} $flops {
  set chain_units {}
  set grouped {}
  if {[dict exists $first_stages $root]} {
    set synchronizer [stage_order [dict get $first_stages $root]]
    lappend chain_units $synchronizer
    foreach stage $synchronizer {
      dict set grouped $stage 1
    }
    puts "Synchronizer on $root: [join [lmap stage $synchronizer {$stage getName}] { -> }]"
  }
  foreach inst $members {
    if {![dict exists $grouped $inst]} {
      lappend chain_units [list $inst]
    }
  }
  dict set domains $root $chain_units
}

# Order units along a chain, west to east in columns, each column entered at the end nearer the last unit. Memories
# break the columns unevenly, so a fixed alternation left hops of up to 72 um in run route3.
proc location {unit} {
  global dbu
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc serpentine {units} {
  global chain_column
  set columns {}
  foreach unit $units {
    lassign [location $unit] x y
    dict lappend columns [expr {int($x / $chain_column)}] [list $y $unit]
  }
  set ordered {}
  set last_y ""
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 0 [dict get $columns $column]]
    if {$last_y ne "" && abs([lindex $members end 0] - $last_y) < abs([lindex $members 0 0] - $last_y)} {
      set members [lreverse $members]
    }
    set last_y [lindex $members end 0]
    lappend ordered {*}[lmap member $members {lindex $member 1}]
  }
  return $ordered
}
proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Split the core clock's flops into bands from south to north, one chain each
proc southern {a b} {
  return [expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1}]
}
set core_units [lsort -command southern [dict get $domains clk]]
set total [unit_flops $core_units]
set chains {}
set band {}
set filled 0
foreach unit $core_units {
  lappend band $unit
  incr filled [llength $unit]
  if {$filled >= $total * ([llength $chains] + 1) / $core_chains && [llength $chains] < $core_chains - 1} {
    lappend chains [serpentine $band]
    set band {}
  }
}
lappend chains [serpentine $band]

# End each core chain on the output register nearest its scan output. That register is a port register already, so
# the chain end adds none, and a band's own east end could lie in the register files' late corner.
set out_units {}
foreach chain $chains {
  foreach unit $chain {
    if {[llength $unit] == 1 && [regexp {^out_(i|q|valid|lock)} [[lindex $unit 0] getName]]} {
      lappend out_units $unit
    }
  }
}
if {[llength $out_units] < $core_chains} {
  error "only [llength $out_units] output registers to end $core_chains chains"
}
set ended {}
for {set index 0} {$index < $core_chains} {incr index} {
  set box [[find_port "scan_out\[$index\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e9
  foreach unit $out_units {
    lassign [location $unit] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance && $unit ni $ended} {
      set best $unit
      set best_distance $distance
    }
  }
  lappend ended $best
}
set chains [lmap chain $chains {lmap unit $chain {expr {$unit in $ended ? [continue] : $unit}}}]
set chains [lmap chain $chains unit $ended {concat $chain [list $unit]}]
lappend chains [serpentine [dict get $domains axi_clk]]

# Stitch each chain from scan_in to scan_out, and drop the tie that held scan_out low
set listing [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set flops [concat {*}$chain]
  set previous [[find_port "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_qn"]
    }
    set previous [$output getNet]
  }
  set port [find_port "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set root [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  puts [format "Chain %d on %s: %d flops, %s to %s" $index $root [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $listing "chain $index $root [llength $flops]"
  foreach flop $flops {
    puts $listing "  [$flop getName]"
  }
  incr index
}
close $listing

# Check the placed netlist before repair
global_connect
check_supplies
check_constrained
report_units "global placement" $reports/cells.txt
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {

  # Legalize, so that the floorplan check sees every cell in a row
  detailed_placement
  write_db $build/place_global.odb
  exit
}

# Buffer the ports, LVT only
set_dont_use $fast_vt_cells
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, LVT only
repair_design

# Repair setup, with SLVT where the repair needs it
unset_dont_use $fast_vt_cells
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report slack at the slow corner
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $timing

# Report the worst path into each unit
foreach unit [lsort -unique [lmap cell [get_cells u_*] {lindex [split [get_full_name $cell] .] 0}]] {
  report_checks -path_delay max -to [get_pins -quiet $unit.*/D] -format summary >> $timing
}
report_worst_slack -max
report_tns -max
report_design_area

# Count cells by unit and flavour
report_units placement $reports/cells.txt
set fast 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr logic
  if {[string match $fast_vt_cells [$master getName]]} {
    incr fast
  }
}
puts [format "SLVT %d of %d cells, %.1f%%" $fast $logic [expr {100.0 * $fast / $logic}]]
write_db $build/place.odb
