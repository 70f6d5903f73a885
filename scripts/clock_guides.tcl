# Clock guide reading: for each clock net of at most eight pins, the length of its global-route guides against the
# half perimeter of its pins' box, the largest excess first. A guide is one box of gcells on one layer; its length
# is the box's long side, and a net's guide length is the sum over all its boxes, so that boxes that overlap at a
# change of layer count twice. This is a
# reading of the global route, not a check: it fails only when the database has no guides to read.
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl

set layout [expr {[info exists ::env(GUIDE_DB)] ? $::env(GUIDE_DB) : $grt_db}]
read_db $layout
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_pins [expr {[info exists ::env(GUIDE_MAX_PINS)] ? $::env(GUIDE_MAX_PINS) : 8}]
set shown [expr {[info exists ::env(GUIDE_SHOWN)] ? $::env(GUIDE_SHOWN) : 10}]

set rows {}
set read 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [llength $pins] > $max_pins} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  incr read
  set length 0.0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
  }
  set x_min 1e9
  set y_min 1e9
  set x_max -1e9
  set y_max -1e9
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set span [expr {$x_max - $x_min + $y_max - $y_min}]
  lappend rows [list [$net getName] [llength $pins] $length $span [expr {$length - $span}]]
}
if {!$read} {
  puts "Clock guides: no clock net of 2 to $max_pins pins has guides in $layout"
  exit 1
}
puts "Clock guides in $layout: $read nets of 2 to $max_pins pins, longest guide beyond the pins' box first"
puts [format "  %-44s %5s %10s %10s %10s" net pins guide_um box_um excess_um]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 [expr {$shown - 1}]] {
  lassign $row name count length span excess
  puts [format "  %-44s %5d %10.1f %10.1f %10.1f" $name $count $length $span $excess]
}
