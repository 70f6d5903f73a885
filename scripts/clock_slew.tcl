# Clock tree slew
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count [ord::thread_count]

# Pick the corner and mode
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]

# Read the layout with this corner alone
set layout [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : $final_db}]
puts "Reading $layout at $corner with $sdc"
read_db $layout
read_single_corner $corner
set ::clock_tree_built 1
read_constraints $sdc

# Read the extracted parasitics, or estimate them before routing. TT takes the SS file, because the kit has one
# set of extraction rules and the final stage writes the same SPEF for every corner.
set spef [file rootname $layout]_[expr {$corner eq "TT" ? "SS" : $corner}].spef
if {[file exists $spef]} {
  puts "Reading parasitics $spef"
  read_spef -corner $corner $spef
  set parasitics "extracted, $spef"
} else {
  puts "No extracted parasitics beside $layout; estimating them from placement"
  set_wire_estimates
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Read back the clock-path limits. OpenSTA has no query for a clock's slew limit, so they are taken from the
# constraints that it writes out, where a limit without -clock_path or -data_path covers both.
set report_file [expr {[info exists ::env(CLOCK_SLEW_REPORT)] ? $::env(CLOCK_SLEW_REPORT) : "$reports/clock_slew_${mode}_$corner.txt"}]
set written [file rootname $report_file].sdc
write_sdc -no_timestamp $written
set limits {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {![string match set_max_transition* $line] || ![string match {*get_clocks*} $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(.*)\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> options names]} {
    error "unparsed limit in $written: $line"
  }
  if {[string match *-data_path* $options]} {
    continue
  }
  set value [lsearch -inline -regexp $options {^[0-9.]+$}]
  if {$value eq ""} {
    error "unparsed limit in $written: $line"
  }
  set value [format %g $value]
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $channel

# Fail on any clock without a limit
set reasons {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {[dict exists $limits $name]} {
    puts "Clock-path slew limit of $name: [dict get $limits $name] ps"
  } else {
    puts "Error: the constraints set no clock-path slew limit for $name"
    lappend reasons "no clock-path limit for $name"
  }
}

# Read the slew at a pin, the worse of rise and fall, late
set readings {}
set untimed {}
proc read_pin {pin cell} {
  global limits readings untimed
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for a $cell pin on a clock net"
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend untimed [list $name $cell]
    return
  }
  set limit ""
  foreach clock $clocks {
    set clock_name [get_property $clock name]
    if {[dict exists $limits $clock_name] && ($limit eq "" || [dict get $limits $clock_name] < $limit)} {
      set limit [dict get $limits $clock_name]
    }
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  lappend readings [list $name $cell $slew $limit]
}

# Walk the clock nets from the ports, through every cell whose output carries a clock
puts "Walking the clock trees from clk and axi_clk"
set block [ord::get_db_block]
set expanded {}
set nets 0
set frontier {}
foreach port {clk axi_clk} {
  read_pin [sta::find_pin $port] port
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      read_pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] [$master getName]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $expanded [$inst getName]]} {
        continue
      }
      dict set expanded [$inst getName] 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] clocks]]} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
puts "Read [llength $readings] clock pins on $nets nets"

# Fail on any register or memory clock pin that the walk missed
set reached {}
foreach reading $readings {
  dict set reached [lindex $reading 0] 1
}
foreach entry $untimed {
  dict set reached [lindex $entry 0] 1
}
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}

# Sort the readings and count those over their limit
set readings [lsort -real -decreasing -index 2 [lsort -dictionary -index 0 $readings]]
set over [lmap reading $readings {
  lassign $reading name cell slew limit
  if {$limit eq "" || $slew <= $limit} {
    continue
  }
  set reading
}]
if {![llength $readings]} {
  lappend reasons "no clock pin read"
}
if {[llength $untimed]} {
  lappend reasons "[llength $untimed] clock pins without a clock"
}
if {[llength $missed]} {
  lappend reasons "[llength $missed] register clock pins not reached"
}
if {[llength $over]} {
  set reasons [linsert $reasons 0 "[llength $over] pins over the limit"]
}

# Write the report
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "Clock slew at $corner in $mode mode, late, worse of rise and fall, in ps"
say "Layout $layout, constraints $sdc, parasitics $parasitics"
if {[dict size $limits]} {
  say "Limits: [join [lmap {name value} $limits {format "%s %s" $name $value}] {, }]"
} else {
  say "Limits: none"
}
say "Pins read: [llength $readings]"
if {[llength $readings]} {
  lassign [lindex $readings 0] name cell slew limit
  say [format "Worst pin: %s (%s) %.1f" [string map {\\ {}} $name] $cell $slew]
}
say "Pins over the limit: [llength $over]"
set shown 100
foreach reading [lrange $over 0 [expr {$shown - 1}]] {
  lassign $reading name cell slew limit
  say [format "  %-60s %-24s %7.1f > %s" [string map {\\ {}} $name] $cell $slew $limit]
}
if {[llength $over] > $shown} {
  say "  and [expr {[llength $over] - $shown}] more"
}
if {[llength $untimed]} {
  say "Pins without a clock: [llength $untimed]"
  foreach entry [lrange $untimed 0 [expr {$shown - 1}]] {
    lassign $entry name cell
    say [format "  %-60s %s" [string map {\\ {}} $name] $cell]
  }
}
if {[llength $missed]} {
  say "Register clock pins not reached: [llength $missed]"
  foreach name [lrange $missed 0 [expr {$shown - 1}]] {
    say "  [string map {\\ {}} $name]"
  }
}
say "Worst 10 pins:"
foreach reading [lrange $readings 0 9] {
  lassign $reading name cell slew limit
  say [format "  %-60s %-24s %7.1f  limit %s" [string map {\\ {}} $name] $cell $slew $limit]
}

# Fail on any pin over its limit, or on a check that could not be made
if {[llength $reasons]} {
  say "Clock slew: FAIL, [join $reasons {, }]"
  close $report
  exit 1
}
say "Clock slew: PASS"
close $report
