# Cut repair on the layout after the ECO: the V1 cuts that the router put too close to the cuts of a cell's own
# pins (flow/cut_search.tcl). The last ECO pass already routes past those that the layout before it had; this
# stage routes again the nets of any that its route left, up to three rounds, and writes the layout for the final
# stage.
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
source flow/detail.tcl
source flow/cut_search.tcl
set_thread_count $route_threads

set cuts_db $build/cuts.odb
set cuts_report $reports/cuts.txt
set cuts_drc_report $reports/cuts_drc.rpt
set cut_rounds 3

read_db [expr {[info exists ::env(CUTS_INPUT)] ? $::env(CUTS_INPUT) : $eco_db}]
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]
file delete -force $cuts_report
for {set round 1} {1} {incr round} {
  set nets [block_close_cuts $block "Cut repair, search $round" $cuts_report]
  if {![dict size $nets] || $round > $cut_rounds} {
    break
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_unrouted $block $cuts_drc_report "cut repair route"
  set channel [open $cuts_report a]
  puts $channel "Cut repair, route $round: [dict size $nets] nets routed again, [count_markers $cuts_drc_report] router markers left"
  close $channel
}
clear_cut_blockages $block
puts "[dict size $nets] nets with router cuts too close to a cell's cut after the repair, listed in $cuts_report"
write_db $cuts_db
