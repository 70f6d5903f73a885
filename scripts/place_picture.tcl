# Placement picture
source flow/config.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List every placed cell by unit, in um
set listing $reports/placement.tsv
set channel [open $listing w]
set die [$block getDieArea]
puts $channel "die\t0\t0\t[expr {double([$die xMax]) / $dbu}]\t[expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  } else {
    set kind [lindex [split [$inst getName] .] 0]
    if {$kind ni $units} {
      set kind rest
    }
  }
  set box [$inst getBBox]
  puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# List the clock trunk from the pin to the tree root, where the tree has been built
set port [[$block findBTerm clk] getBBox]
set trunk [list [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]]]
for {set stage 0} {[set buffer [$block findInst clk_trunk_$stage]] ne "NULL"} {incr stage} {
  set box [$buffer getBBox]
  lappend trunk [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $trunk] > 1} {
  set buffer [$block findInst clk_trunk_[expr {$stage - 1}]]
  set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set root_x 0.0
  set root_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set root_x [expr {$root_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $loads]}]
    set root_y [expr {$root_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $loads]}]
  }
  lappend trunk [list $root_x $root_y]
  foreach point $trunk {
    puts $channel [format "trunk\t%.3f\t%.3f\t%.3f\t%.3f" {*}$point {*}$point]
  }
}
close $channel
puts "Wrote $listing"
exec python3 scripts/place_picture.py $listing $::env(PICTURE) >@ stdout
