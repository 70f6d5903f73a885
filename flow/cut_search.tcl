# Search for V1 cuts that the router put beside the cuts of a cell's own pins, and blockages to route past them
#
# The kit's LEF gives the router the spacing of V1 cuts but not the deck's corner rules between them (V1.S.2,
# 23 nm corner to corner between two cuts with a 5 nm M2 end-cap, and V1.S.4, 27 nm between a cut with one and a
# cut without), nor the 27 nm between cuts on neighbouring M2 tracks that are not aligned (V1.S.1). The sign-off
# judges V1.S.2 but not V1.S.4, which stock blocks break too; route11's windows held no V1.S.1. Some cells
# carry V1 cuts in their pins: the clock pin of the register gates' ICGx8DC has six. In run route11 the router put
# its own V1 on that pin's M1 10 nm beside and 18 nm above one of them, on two register gates of the deck's sampled
# windows. The search lists each router cut that comes closer than 23 nm to a cell's cut without overlapping it; on
# route11's layout it finds 23, the two of the deck among them, while 2,768 more sit 18 nm across and 18 nm up from
# a cell's cut, 25.5 nm corner to corner, which the 23 nm rule allows. Each such cut is then blocked on V1 and its
# net's wires are taken off, so that the router reaches the pin elsewhere; the blockages come off before the layout
# is written for the final stage.

set cut_layer_name V1
set cut_gap_um 0.023

# The boxes of a master's cuts on the layer, in its own coordinates
proc master_cuts {master layer} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A master's box placed with the cell
proc placed_box {inst box} {
  set cell [$inst getBBox]
  lassign $box x1 y1 x2 y2
  set left [$cell xMin]
  set bottom [$cell yMin]
  set right [$cell xMax]
  set top [$cell yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
    }
    MX {
      return [list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}]]
    }
    MY {
      return [list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}]]
    }
    R180 {
      return [list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}]]
    }
    default {
      error "cell [$inst getName] has orientation [$inst getOrient], which the cut search does not place"
    }
  }
}

# The boxes of the cuts on the layer of the vias in a net's wire
proc wire_cuts {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cuts {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $cuts
}

# Whether two cuts that do not overlap come closer than the gap: corner to corner, or side by side on neighbouring
# tracks with their sides not aligned
proc cuts_too_close {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {hypot($dx, $dy) < $gap}]
  }
  if {$dx > 0} {
    return [expr {$dx < $gap && ($ay1 != $by1 || $ay2 != $by2)}]
  }
  if {$dy > 0} {
    return [expr {$dy < $gap && ($ax1 != $bx1 || $ax2 != $bx2)}]
  }
  return 0
}

# The cells' own cuts, in buckets of 0.1 um, more than the gap
proc cell_cut_buckets {block layer bucket} {
  set by_master {}
  set buckets {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $by_master $name]} {
      dict set by_master $name [master_cuts $master $layer]
    }
    foreach box [dict get $by_master $name] {
      set placed [placed_box $inst $box]
      lassign $placed x1 y1 x2 y2
      dict lappend buckets "[expr {$x1 / $bucket}],[expr {$y1 / $bucket}]" [list $placed [$inst getName]]
      incr count
    }
  }
  puts "$count cell cuts on [$layer getName]"
  return $buckets
}

# Each router cut too close to a cell's cut, as net, router cut, cell and cell cut
proc find_close_cuts {block layer buckets bucket gap} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach cut [wire_cuts $net $layer] {
      lassign $cut x1 y1
      set column [expr {$x1 / $bucket}]
      set row [expr {$y1 / $bucket}]
      foreach i {-1 0 1} {
        foreach j {-1 0 1} {
          set key "[expr {$column + $i}],[expr {$row + $j}]"
          if {![dict exists $buckets $key]} {
            continue
          }
          foreach entry [dict get $buckets $key] {
            lassign $entry cell_cut cell
            if {[cuts_too_close $cut $cell_cut $gap]} {
              lappend found [list [$net getName] $cut $cell $cell_cut]
            }
          }
        }
      }
    }
  }
  return $found
}

proc format_cut {box dbu} {
  return [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "]
}

# Find the router cuts too close to a cell's cut, list them in the report, block V1 at each and return its nets
# by name
proc block_close_cuts {block title report} {
  global cut_layer_name cut_gap_um
  set layer [[ord::get_db_tech] findLayer $cut_layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($cut_gap_um * $dbu)}]
  set bucket [expr {$dbu / 10}]
  set found [find_close_cuts $block $layer [cell_cut_buckets $block $layer $bucket] $bucket $gap]
  set channel [open $report a]
  puts $channel "$title: [llength $found] router cuts on $cut_layer_name closer than $cut_gap_um um to a cell's cut"
  set nets {}
  set blocked {}
  foreach item $found {
    lassign $item name cut cell cell_cut
    puts $channel "  $name cut ([format_cut $cut $dbu]) um, $cell cut ([format_cut $cell_cut $dbu]) um"
    if {![dict exists $blocked $cut]} {
      odb::dbObstruction_create $block $layer {*}$cut
      dict set blocked $cut 1
    }
    dict set nets $name [$block findNet $name]
  }
  close $channel
  puts "$title: [llength $found] router cuts too close to a cell's cut, on [dict size $nets] nets"
  return $nets
}

# Take off the blockages that block_close_cuts placed, the only ones on the cut layer, which belong to no design view
proc clear_cut_blockages {block} {
  global cut_layer_name
  set cleared 0
  foreach blockage [$block getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq $cut_layer_name} {
      odb::dbObstruction_destroy $blockage
      incr cleared
    }
  }
  puts "$cleared blockages on $cut_layer_name taken off"
}
