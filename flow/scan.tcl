# Scan insertion
source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

# Read the floorplan and its grid
read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin, with the enable on scan_en; the masters differ in pins, so each flop is rebuilt
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $name]] $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Open the bank gates in shift, as the gates of the RTL are. Synthesis tied their test enables low, each with a
# tie cell of its own, which goes with the move.
set opened 0
set tie_nets {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![is_clock_gate [$inst getMaster]] || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  if {[$test_enable getNet] ne "NULL"} {
    lappend tie_nets [$test_enable getNet]
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

# Remove the tie cells left without loads, after the walk over the instances
foreach tie_net [lsort -unique $tie_nets] {
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
global_connect
puts "$swapped flops swapped to scan flops, enable on scan_en"
puts "$opened bank gates opened by scan_en"

# Count cells by unit
report_units "scan insertion" $reports/cells.txt
write_db $build/scan.odb
