# ECO route, in a session of its own after the repairs of flow/eco.tcl, which leave the repaired layout with the
# wires of the touched nets taken off and their global routes saved
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $route_threads

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set output_db [expr {$pass == 1 ? "[file rootname $eco_db]_1.odb" : $eco_db}]
set repaired_db [file rootname $eco_db]_${pass}_repaired.odb
set eco_drc_report $reports/eco_${pass}_drc.rpt

# The repair session writes no repaired layout when it found nothing to fix and kept the routed one
if {![file exists $repaired_db]} {
  if {![file exists $output_db]} {
    error "ECO pass $pass left neither a repaired layout nor its output"
  }
  puts "ECO pass $pass changed nothing; [file tail $output_db] stands"
  exit
}
read_db $repaired_db
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]

# Route them in detail. The router can stop on a pin of an untouched net beside the new cells, finding no
# access point (DRT-1231): take that net's wires off too and route again. The error that the command returns
# carries only the message's number, so the pin is read from the router's own output, which is kept for that.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $eco_drc_report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
  set blocked {}
  foreach {-> pin} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
  if {$attempt >= 4 || ![llength $blocked]} {
    error "the ECO route stopped: $message"
  }
  puts "ECO route try $attempt stopped on [join $blocked {, }]; routing those nets again"
}
if {![design_is_routed]} {
  error "the ECO route left nets unrouted"
}

# Count the markers left, which the sign-off's routing check judges on the final layout
set markers 0
if {[file exists $eco_drc_report]} {
  set channel [open $eco_drc_report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "$markers router markers left after ECO pass $pass, listed in $eco_drc_report"
check_placement -verbose
report_units "ECO pass $pass" $reports/cells.txt
write_db $output_db

# Extract the layout that this pass leaves, after the database is written, since extraction drops the router's
# patches. The next pass repairs on it, and its figures are those that the final stage will read.
read_corner_views
read_tree_constraints
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef [file rootname $output_db]_$corner.spef
}
read_corner_parasitics [file rootname $output_db]
report_stage eco_${pass}_after
file delete $repaired_db
