# Hand-off constraints of one mode
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $threads
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

# Read the final layout and its parasitics ahead of the constraints, so that each port budget is tied to the
# register nearest the mean clock arrival of the routed tree
read_db $final_db
read_corner_views
read_corner_parasitics [file rootname $final_db]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

# Write the constraints as plain commands, which leaves out the sign-off helper that placed the budgets
set sdc $views/${design}_$mode.sdc
write_sdc -no_timestamp $sdc.body
set channel [open $sdc.body]
set body [read $channel]
close $channel
file delete $sdc.body
set channel [open $sdc w]
puts $channel "# $design, $mode mode, port delays tied to the routed clock tree by flow/views.tcl"
puts -nonewline $channel $body
close $channel
puts "Wrote $sdc"

# Fail on a port delay that counts from an ideal clock edge
set references {}
set port_delays 0
foreach line [split $body \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr port_delays
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    error "$sdc has a port delay without a reference pin: $line"
  }
  dict set references $clock $pin 1
}
puts "$port_delays port delays, each counted from a register of the routed tree"

# Report the register that each clock's budgets count from, with the mean arrival of that clock's registers
sta::worst_slack_cmd max
set channel [open $reports/views_$mode.txt w]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set arrivals [clock_arrivals [sta::find_pin $pin]]
    set times {}
    foreach corner $corners {
      lappend times [format "%.1f ps at %s (mean %.1f)" [dict get $arrivals $corner] $corner \
        [mean_clock_arrival $clock $corner]]
    }
    set line "$mode: $clock ports count from $pin, clocked at [join $times { and }]"
    puts $line
    puts $channel $line
  }
}
close $channel
