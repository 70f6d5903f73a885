# Power grid
source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# Read the floorplan
set grid_in [expr {[info exists ::env(GRID_IN)] ? $::env(GRID_IN) : "$build/floorplan.odb"}]
set grid_out [expr {[info exists ::env(GRID_OUT)] ? $::env(GRID_OUT) : "$build/pdn.odb"}]
read_db $grid_in
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the straps so that every bump lies on a strap of its own net on both M8 and M9
proc strap_offset {origin start} {
  global strap_pitch strap_width
  set offset [expr {fmod($origin - $start - $strap_width / 2.0, $strap_pitch)}]
  return [expr {$offset < 0 ? $offset + $strap_pitch : $offset}]
}
lassign $bump_origin bump_x bump_y
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# Core grid. M8 runs parallel to the rails and would shadow them, so narrow M7 risers take the via stacks from the
# rails up to M8. They come at half the strap pitch so that every short row between memories reaches both nets.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing [expr {$riser_pitch / 2.0 - $riser_width}] -pitch $riser_pitch \
  -offset [expr {[strap_offset $bump_x $core_left] + ($strap_width - $riser_width) / 2}] -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $bump_y $core_bottom] -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $bump_x $core_left] -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]

# Memory grid, M5 straps over each memory's M4 supply pins, tied up to M8
define_pdn_grid -name memories -macro -cells $macros -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid memories -layers [list M4 $macro_strap_layer]
# Cap the cut rows under the 2 um M8 straps, since a full stack leaves M6 pads wider than M6 allows
add_pdn_connect -grid memories -layers [list $macro_strap_layer M8] -cut_pitch [list $upper_cut_pitch $upper_cut_pitch] \
  -max_rows $macro_cut_rows
pdngen
check_supplies

# Collect the straps of a net on one layer as boxes in um
proc straps {net_name layer_name} {
  global block dbu
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      }
    }
  }
  return $boxes
}
proc strap_under {boxes x y} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $box
    }
  }
  return {}
}

# Lay out the regular bump arrays, VDD from the origin and VSS half a pitch further in both directions
set half_pad [expr {$bump_pad / 2.0}]
set pad_clearance [expr {$bump_offset - $bump_pad}]
foreach net_name {VDD VSS} shift [list 0.0 $bump_offset] {
  set columns($net_name) {}
  for {set x [expr {$bump_x + $shift}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    lappend columns($net_name) $x
  }
  set rows($net_name) {}
  for {set y [expr {$bump_y + $shift}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    lappend rows($net_name) $y
  }
}

# Tell whether a column of pads keeps clear of every other column's pads
proc column_clear {column column_rows} {
  global columns rows bump_pad pad_clearance
  foreach net_name {VDD VSS} {
    foreach x $columns($net_name) {
      if {abs($x - $column) >= $bump_pad + $pad_clearance} {
        continue
      }
      foreach y $rows($net_name) {
        foreach row $column_rows {
          if {abs($y - $row) < $bump_pad + $pad_clearance} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Add a column at an edge that the array leaves more than half a pitch from its last column, on the outermost strap
# whose pad still lies inside the die. The register files on the east edge drew the worst drop 30 um past the last
# VDD column.
foreach net_name {VDD VSS} {
  set centres [lsort -real [lmap box [straps $net_name M9] {expr {([lindex $box 0] + [lindex $box 2]) / 2.0}}]]
  set inside {}
  foreach centre $centres {
    if {$centre - $half_pad >= 0 && $centre + $half_pad <= $die_width} {
      lappend inside $centre
    }
  }
  set west [lindex $inside 0]
  set east [lindex $inside end]
  set added {}
  if {[lindex $columns($net_name) 0] - $west > $bump_pitch / 2.0 && [column_clear $west $rows($net_name)]} {
    lappend added $west
  }
  if {$east - [lindex $columns($net_name) end] > $bump_pitch / 2.0 && [column_clear $east $rows($net_name)]} {
    lappend added $east
  }
  set columns($net_name) [lsort -real [concat $columns($net_name) $added]]
  puts "$net_name bumps near columns [join $columns($net_name) {, }] um and rows [join $rows($net_name) {, }] um"
}

# List the bumps as feed points. A bump feeds the M9 strap of its own net under its pad, so the points run every
# 2 um along that strap over the pad's length and stop at the strap's ends. The grid sets its stripes 1 um short of
# the bump origin, so each bump is centred on the crossing of the two straps that it lands on.
set bumps [open $reports/bumps.toml w]
puts $bumps "# Supply feed points for the static drop analysis, generated by flow/pdn.tcl from the grid it builds"
puts $bumps "\[power\]"
foreach net_name {VDD VSS} {
  set upper [straps $net_name M9]
  set lower [straps $net_name M8]
  set bump_count 0
  set point_count 0
  puts $bumps "sources.$net_name = \["
  foreach y $rows($net_name) {
    foreach x $columns($net_name) {
      set strap [strap_under $upper $x $y]
      set crossing [strap_under $lower $x $y]
      if {![llength $strap] || ![llength $crossing]} {
        error "bump $net_name at $x $y misses its straps"
      }
      lassign $strap x_min y_min x_max y_max
      set centre_x [expr {($x_min + $x_max) / 2.0}]
      set centre_y [expr {([lindex $crossing 1] + [lindex $crossing 3]) / 2.0}]
      set points {}
      for {set feed_y [expr {$centre_y - $half_pad + 1.0}]} {$feed_y < $centre_y + $half_pad} {set feed_y [expr {$feed_y + 2.0}]} {
        if {$feed_y >= $y_min && $feed_y <= $y_max} {
          lappend points [format {["M9", %.2f, %.2f]} $centre_x $feed_y]
        }
      }
      puts $bumps "  [join $points {, }],"
      incr bump_count
      incr point_count [llength $points]
    }
  }
  puts $bumps "\]"
  puts "$bump_count $net_name bumps on M8 and M9 straps, fed at $point_count points"
}
close $bumps
write_db $grid_out

# Fail while the sign-off configuration holds other feed points than these
set committed signoff/pcc_bumps.toml
if {![file exists $committed] || [exec cat $committed] ne [exec cat $reports/bumps.toml]} {
  error "$committed differs from $reports/bumps.toml: copy the generated file over it"
}
puts "$committed matches the grid"
