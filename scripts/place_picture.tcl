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
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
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
close $channel
puts "Wrote $listing"
exec python3 scripts/place_picture.py $listing $::env(PICTURE) >@ stdout
