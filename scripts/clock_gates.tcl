# Clock gates and the flops they cover
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl

# Read the layout
set layout [expr {[info exists ::env(GATES_DB)] ? $::env(GATES_DB) : $final_db}]
puts "Reading $layout"
read_db $layout
set block [ord::get_db_block]

# Wire one memory pin round its gate, to see the check fail
if {[info exists ::env(GATES_BYPASS)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm $::env(GATES_BYPASS)]
    if {$pin eq "NULL"} {
      continue
    }
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $pin disconnect
    $pin connect [[$gate findITerm CLK] getNet]
    puts "Bypassing [$gate getName] at [$inst getName]/$::env(GATES_BYPASS)"
    break
  }
}

# Find the sinks below a gate, through the clock buffers
proc sinks_below {net} {
  set flops 0
  set memory_pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend memory_pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[string match BUF* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[$master isSequential] && ![is_clock_gate $master]} {
          incr flops
        }
      }
    }
    set frontier $next
  }
  return [list $flops $memory_pins]
}

# Count the sinks of each gate, and fold the tree stage's copies of a gate (NAME_1, NAME_2 and so on) into it
set gated_flops 0
set gated_pins {}
set shared {}
set gates 0
set names {}
foreach inst [$block getInsts] {
  if {[is_clock_gate [$inst getMaster]]} {
    dict set names [$inst getName] $inst
  }
}
set rows {}
dict for {name inst} $names {
  lassign [sinks_below [[$inst findITerm GCLK] getNet]] flops memory_pins
  set base $name
  if {[regexp {^(.*)_[0-9]+$} $name -> stem] && [dict exists $names $stem]} {
    set base $stem
  }
  dict update rows $base row {
    dict incr row copies
    dict incr row flops $flops
    dict lappend row pins {*}$memory_pins
    dict set row cell [[$inst getMaster] getName]
  }
  incr gates
  incr gated_flops $flops
  lappend gated_pins {*}$memory_pins
  if {[llength $memory_pins] > 1} {
    lappend shared $name
  }
}

# List each gate of the netlist with its copies
set report_file [expr {[info exists ::env(GATES_REPORT)] ? $::env(GATES_REPORT) : "$reports/clock_gates.txt"}]
set report [open $report_file w]
puts $report [format "%-52s %-24s %6s %6s  %s" gate cell cells flops "memory pin"]
foreach base [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $base]
  set pins [expr {[dict exists $row pins] ? [join [dict get $row pins]] : ""}]
  puts $report [format "%-52s %-24s %6d %6d  %s" [string map {\\ {}} $base] [dict get $row cell] \
    [dict get $row copies] [dict get $row flops] [string map {\\ {}} $pins]]
}

# Count every flop and memory clock pin
set all_flops 0
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(r|w)?clk$} [[$iterm getMTerm] getName]]} {
        lappend memory_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[$master isSequential] && ![is_clock_gate $master]} {
    incr all_flops
  }
}
set ungated [lmap pin $memory_pins {expr {$pin in $gated_pins ? [continue] : $pin}}]
set share [expr {100.0 * $gated_flops / $all_flops}]
set summary [format "%d clock gates (%d of the netlist with their copies) cover %d of %d flops (%.1f%%) and %d of %d memory clock pins" \
  $gates [dict size $rows] $gated_flops $all_flops $share [expr {[llength $memory_pins] - [llength $ungated]}] [llength $memory_pins]]
puts $report $summary
close $report
puts $summary

# Fail on a memory clock pin that no gate of its own drives
if {![llength $memory_pins] || [llength $ungated] || [llength $shared]} {
  puts "Clock gates: FAIL, memory clock pins without a gate: [string map {\\ {}} $ungated];\
    gates with more than one memory pin: [string map {\\ {}} $shared]"
  exit 1
}
puts "Clock gates: PASS"
