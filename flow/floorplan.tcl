# Floorplan
source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_views SS
read_verilog $build/synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Count cells by unit
file delete $reports/cells.txt
report_units synthesis $reports/cells.txt

# Sum cell area with every flop at its scan twin's area
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[dict exists $scan_swap $name]} {
    set cell_area [expr {$cell_area + [master_area [$db findMaster [dict get $scan_swap $name]]]}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Size the core for the target utilization and aspect ratio
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_target * $aspect_ratio)}] $outline_grid]
set core_height [snap_up [expr {$core_target / $core_width}] $outline_grid]
if {[llength $frozen_core]} {
  set core_width [expr {[lindex $frozen_core 0] * $outline_grid}]
  set core_height [expr {[lindex $frozen_core 1] * $outline_grid}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.1f um2 (%d flops at scan area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}] [expr {$core_width / $core_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the memories by master
proc memories {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set history [memories fakeram_256x128]
set context [memories fakeram7_64x256]
set ring [memories fakeregfile_128x64]
foreach {group unit count} [list history u_predictor 4 context u_sequencer 2 ring u_refbuf 12] {
  set names [set $group]
  if {[llength $names] != $count} {
    error "expected $count $group memories, found [llength $names]"
  }
  foreach name $names {
    if {![string match $unit.* $name]} {
      puts "Warning: $group memory $name lies outside $unit"
    }
  }
}

# Measure a master in um
proc master_size {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Flip a memory in Y where that brings its clock pin nearer the south
proc clock_pin_high {master_name} {
  global db
  set master [$db findMaster $master_name]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match *clk* [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count > [$master getHeight] / 2.0}]
}
proc orientation {master_name facing} {
  set flip [clock_pin_high $master_name]
  if {$facing eq "west"} {
    return [expr {$flip ? "MX" : "R0"}]
  }
  return [expr {$flip ? "R180" : "MY"}]
}

# Size a channel from the nets that leave its memories and the flops that register their outputs
set tracks_per_um 0.0
foreach layer_name $channel_layers {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set scan_flop_area [master_area [$db findMaster $scan_flop_master]]
proc channel_width {names height} {
  global block tracks_per_um channel_track_use scan_flop_area channel_flop_fill macro_halo outline_grid
  set nets {}
  set flops {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      dict set nets [$net getName] 1
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
            dict set flops [[$other getInst] getName] 1
          }
        }
      }
    }
  }
  set routing [expr {[dict size $nets] / ($tracks_per_um * $channel_track_use)}]
  set placing [expr {[dict size $flops] * $scan_flop_area / ($height * $channel_flop_fill) + 2 * $macro_halo}]
  set width [snap_up [expr {max($routing, $placing)}] $outline_grid]
  puts [format "  channel of %d memories: %d nets need %.1f um, %d flops need %.1f um, width %.2f um" \
    [llength $names] [dict size $nets] $routing [dict size $flops] $placing $width]
  return $width
}

# Size the history pairs
lassign [master_size fakeram_256x128] history_width history_height
puts "History memories, two facing pairs"
set history_channels {}
foreach {west east} $history {
  lappend history_channels [channel_width [list $west $east] $history_height]
}
set history_span [expr {4 * $history_width + [tcl::mathop::+ {*}$history_channels]}]

# Size the context stack, pins east
lassign [master_size fakeram7_64x256] context_width context_height
puts "Context memories, one stack"
set context_channel [channel_width $context [expr {2 * $context_height + $stack_gap}]]
set context_span [expr {$context_width + $context_channel}]

# Size the ring as columns of facing pairs, rows stacked from the north edge
lassign [master_size fakeregfile_128x64] ring_width ring_height
proc ring_columns {rows} {
  global ring ring_height
  set columns {}
  set pairs [expr {[llength $ring] / 2}]
  for {set first 0} {$first < $pairs} {incr first $rows} {
    set last [expr {min($first + $rows, $pairs) - 1}]
    lappend columns [lrange $ring [expr {2 * $first}] [expr {2 * $last + 1}]]
  }
  return $columns
}
proc ring_span {columns rows} {
  global ring_width ring_height block_gap
  set span 0.0
  set widths {}
  foreach column $columns {
    set width [channel_width $column [expr {$rows * $ring_height}]]
    lappend widths $width
    set span [expr {$span + 2 * $ring_width + $width}]
  }
  set span [expr {$span + ([llength $columns] - 1) * $block_gap}]
  return [list $span $widths]
}
puts "Ring memories in the north band, 2 rows of 3 pairs"
set ring_rows 2
set ring_layout [ring_columns $ring_rows]
lassign [ring_span $ring_layout $ring_rows] ring_total ring_channels
set band [expr {$history_span + $context_span + $ring_total + 2 * $block_gap}]
puts [format "North band %.1f um (history %.1f, context %.1f, ring %.1f) against a core width of %.1f um" \
  $band $history_span $context_span $ring_total $core_width]

# Move the ring down the east edge, north of the output pins, if the north band does not close
set ring_place north
if {$band > $core_width} {
  set ring_rows [expr {int(floor($core_height * (1 - $output_pin_fraction) / $ring_height))}]
  set ring_place east
  puts "North band does not close; ring down the east edge, $ring_rows pairs a column"
  set ring_layout [ring_columns $ring_rows]
  lassign [ring_span $ring_layout $ring_rows] ring_total ring_channels
  set band [expr {$history_span + $context_span + $ring_total + 2 * $block_gap}]
  puts [format "North band %.1f um with the ring on the east edge, against %.1f um" $band $core_width]
  if {$band > $core_width} {
    error "the memories do not fit the core width"
  }
}

# Place one memory by its lower left corner, a track low so that aligning its pins keeps it in the core
set pin_pitch [expr {double([[$tech findLayer $pin_hor_layer] getPitch]) / $dbu}]
proc place_memory {name x y orient} {
  global pin_pitch
  place_macro -macro_name $name -location [list $x [expr {$y - $pin_pitch}]] -orientation $orient
}

# Place the history pairs at the northwest corner
set x $core_left
foreach {west east} $history channel $history_channels {
  set y [expr {$core_top - $history_height}]
  place_memory $west $x $y [orientation fakeram_256x128 east]
  set x [expr {$x + $history_width + $channel}]
  place_memory $east $x $y [orientation fakeram_256x128 west]
  set x [expr {$x + $history_width}]
}
set history_end $x

# Place the ring at the northeast corner, columns from the east edge
set x $core_right
set ring_bottom $core_top
foreach column [lreverse $ring_layout] channel [lreverse $ring_channels] {
  set x [expr {$x - 2 * $ring_width - $channel}]
  set y $core_top
  foreach {west east} $column {
    set y [expr {$y - $ring_height}]
    place_memory $west $x $y [orientation fakeregfile_128x64 east]
    place_memory $east [expr {$x + $ring_width + $channel}] $y [orientation fakeregfile_128x64 west]
  }
  set ring_bottom [expr {min($ring_bottom, $y)}]
  set x [expr {$x - $block_gap}]
}
set ring_start $x

# Place the context stack midway between them, pins east into its channel. The two memories are kept apart because
# each has a pin 0.048 um from its flipped edge, which abutted the other memory's M4 obstruction and left the router
# no legal way out of it.
set x [expr {$history_end + ($ring_start - $history_end - $context_span) / 2}]
set y [expr {$core_top + $stack_gap}]
foreach name $context {
  set y [expr {$y - $stack_gap - $context_height}]
  place_memory $name $x $y [orientation fakeram7_64x256 east]
}
set context_left $x
set context_right [expr {$x + $context_span}]
set band_bottom [expr {$core_top - max($history_height, 2 * $context_height + $stack_gap)}]
puts [format "Margins: %.1f um from history to context, %.1f um from context channel to ring" \
  [expr {$context_left - $history_end}] [expr {$ring_start - $context_right}]]

# Pin sides by interface
proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}
proc ports {args} {
  return [lmap port [get_ports $args] {get_full_name $port}]
}
set west_top [expr {$band_bottom - $macro_halo}]
set east_top [expr {$ring_bottom - $macro_halo}]
set clock_end [expr {$core_left + $clock_pin_start + $clock_pin_span}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[span [expr {$core_left + $clock_pin_start}] $clock_end] -group -order
set_io_pin_constraint -pin_names [ports rx_* scan_en] -region left:[span $core_bottom $west_top]
set_io_pin_constraint -pin_names [ports scan_in*] -region left:[span $core_bottom $west_top] -group -order
set_io_pin_constraint -pin_names [ports ref_*] -region bottom:[span $clock_end $core_right]
set_io_pin_constraint -pin_names [ports out_*] -region right:[span $core_bottom $east_top]
set_io_pin_constraint -pin_names [ports scan_out*] -region right:[span $core_bottom $east_top] -group -order
set_io_pin_constraint -pin_names [ports hop_* s_axi_* axi_rst_n] -region top:[span $history_end $ring_start]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Cut rows around the memories and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the memories
set illegal 0
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180} || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < $core_left * $dbu || [$box yMin] < $core_bottom * $dbu
      || [$box xMax] > $core_right * $dbu || [$box yMax] > $core_top * $dbu} {
    puts "Error: memory [$inst getName] is placed $orient [$inst getPlacementStatus] outside the rules"
    incr illegal
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: memories [$inst getName] and [$other getName] overlap"
      incr illegal
    }
  }
  lappend placed_macros $inst
}
puts "[llength $placed_macros] memories placed, $illegal illegal"
if {$illegal} {
  error "memory placement breaks the floorplan rules"
}

# Record the outline
set outline [open $reports/outline.txt w]
puts $outline [format "core %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
puts $outline [format "die 0 0 %.2f %.2f" $die_width $die_height]
puts $outline [format "utilization %.4f" $start_utilization]
puts $outline "ring $ring_place"
close $outline
write_db $build/floorplan.odb
