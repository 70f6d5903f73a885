# Detailed route of the nets that have no wires, on a routed layout, for the ECO and cut repair stages

# Route in detail and write the router's markers to report. The router can stop on a pin of an untouched net
# beside new cells, finding no access point (DRT-1231): take that net's wires off too and route again. The error
# that the command returns carries only the message's number, so the pin is read from the router's own output,
# which is kept for that. Stops after four tries.
proc route_unrouted {block report what} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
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
      error "the $what stopped: $message"
    }
    puts "$what try $attempt stopped on [join $blocked {, }]; routing those nets again"
  }
  if {![design_is_routed]} {
    error "the $what left nets unrouted"
  }
}

# Count the markers in a report of the router
proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  return $markers
}
