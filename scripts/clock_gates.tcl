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

# List each gate
set report_file [expr {[info exists ::env(GATES_REPORT)] ? $::env(GATES_REPORT) : "$reports/clock_gates.txt"}]
set report [open $report_file w]
puts $report [format "%-56s %-24s %6s  %s" gate cell flops "memory pin"]
set gated_flops 0
set gated_pins {}
set shared {}
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![is_clock_gate $master]} {
    continue
  }
  lassign [sinks_below [[$inst findITerm GCLK] getNet]] flops memory_pins
  puts $report [format "%-56s %-24s %6d  %s" [string map {\\ {}} [$inst getName]] [$master getName] $flops [join $memory_pins]]
  incr gates
  incr gated_flops $flops
  lappend gated_pins {*}$memory_pins
  if {[llength $memory_pins] > 1} {
    lappend shared [$inst getName]
  }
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
set summary [format "%d clock gates cover %d of %d flops (%.1f%%) and %d of %d memory clock pins" \
  $gates $gated_flops $all_flops $share [expr {[llength $memory_pins] - [llength $ungated]}] [llength $memory_pins]]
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
