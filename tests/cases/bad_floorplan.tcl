# Broken floorplan for the floorplan check
source flow/config.tcl
source flow/common.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]

# Turn one history memory by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Turned [$inst getName] to R90"
    break
  }
}

# Move a received sample pin to the east edge
set bpin [lindex [[find_port "rx_i\[0\]"] getBPins] 0]
set box [$bpin getBBox]
set die [$block getDieArea]
$bpin setPlacementStatus NONE
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - [$box dx]}] [$box yMin] [$die xMax] [$box yMax]
$bpin setPlacementStatus PLACED
puts "Moved rx_i\[0\] to the east edge"

# Cut one scan chain at a flop's scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Cut the scan input of [$inst getName]"
    break
  }
}
write_db $::env(BAD)
