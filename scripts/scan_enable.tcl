# Scan enable delay
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count [ord::thread_count]
set corner $::env(SCAN_ENABLE_CORNER)
set layout [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : $final_db}]

# Read the layout at this corner alone, with the scan enable free so that its paths are timed
read_db $layout
read_single_corner $corner
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set spef [file rootname $layout]_$corner.spef
if {![file exists $spef]} {
  error "No extracted parasitics at $spef"
}
read_spef -corner $corner $spef
sta::worst_slack_cmd max

# Find the pins that the scan enable reaches through its buffers and delay cells
set block [ord::get_db_block]
set endpoints {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend endpoints [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set frontier $next
}
if {![llength $endpoints]} {
  error "The scan enable reaches no pin"
}

# Measure the delay from the port to each pin, late and early
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    error "No $side arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
set port [sta::find_pin scan_en]
set port_late [arrival $port max]
set port_early [arrival $port min]
set late {}
set early {}
foreach name $endpoints {
  set pin [sta::find_pin $name]
  lappend late [list [expr {[arrival $pin max] - $port_late}] $name]
  lappend early [list [expr {[arrival $pin min] - $port_early}] $name]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]

# Report the farthest and nearest pins
set report [open $reports/scan_enable_$corner.txt w]
foreach line [list \
  [format "scan_en at %s: %d pins" $corner [llength $endpoints]] \
  [format "  farthest, late:  %.1f ps at %s" {*}[lindex $late end]] \
  [format "  nearest, early:  %.1f ps at %s" {*}[lindex $early 0]]] {
  puts $line
  puts $report $line
}
close $report
