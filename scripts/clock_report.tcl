# Clock report
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count [ord::thread_count]

# Limits, tightened from the environment to see the report fail
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $skew_target}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : $insertion_target}]

# Read the layout with its extracted parasitics, or with estimated ones before routing
set layout [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : $final_db}]
puts "Reading $layout"
read_db $layout
read_corner_views
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set stem [file rootname $layout]
if {[file exists ${stem}_[lindex $corners 0].spef]} {
  puts "Reading parasitics ${stem}_*.spef"
  read_corner_parasitics $stem
} else {
  puts "No extracted parasitics beside $layout; estimating them from placement"
  set_wire_estimates
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Sort the sinks into groups: flops of each clock and memories by kind
set groups {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict lappend groups "$clock flops" $pin
    }
  }
}
set memory_pins {}
foreach iterm [memory_clock_pins] {
  set kind [dict get $memory_groups [[[$iterm getInst] getMaster] getName]]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict lappend groups $kind [sta::find_pin $name]
  lappend memory_pins [list $kind $name]
}

# Measure each sink at each corner
set arrivals {}
dict for {group pins} $groups {
  puts "Measuring [llength $pins] sinks of $group"
  foreach pin $pins {
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend arrivals [list $corner $group] $time
    }
  }
}

# Judge a set of arrivals against the limits
set failures 0
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports/clock_report.txt"}]
set report [open $report_file w]
proc judge {label times} {
  global skew_limit insertion_limit failures report
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set verdict OVER
    incr failures
  }
  set line [format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $times] $earliest $mean $latest $skew $verdict]
  puts $line
  puts $report $line
}

# Report each corner
puts $report "Clock arrival in ps, midway between early and late, against skew $skew_limit ps and insertion $insertion_limit ps"
foreach corner $corners {
  set header [format "%s\n  %-22s %6s %8s %8s %8s %8s" $corner group sinks earliest mean latest skew]
  puts $header
  puts $report $header
  set core_times {}
  foreach group [dict keys $groups] {
    set times [dict get $arrivals [list $corner $group]]
    judge $group $times
    if {$group ne "axi_clk flops"} {
      lappend core_times {*}$times
    }
  }
  judge "clk, all sinks" $core_times
}

# List each memory clock pin
set header [format "Memory clock pins, arrival in ps\n  %-18s %-44s" group pin]
foreach corner $corners {
  append header [format " %8s" $corner]
}
puts $header
puts $report $header
foreach entry [lsort -index 0 [lsort -index 1 -dictionary $memory_pins]] {
  lassign $entry kind name
  set times [clock_arrivals [sta::find_pin $name]]
  set line [format "  %-18s %-44s" $kind [string map {\\ {}} $name]]
  foreach corner $corners {
    append line [format " %8.1f" [dict get $times $corner]]
  }
  puts $line
  puts $report $line
}

close $report

# Fail on any group over its limits
if {$failures} {
  puts "Clock report: FAIL, $failures over the limits"
  exit 1
}
puts "Clock report: PASS"
