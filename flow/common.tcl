# Shared stage steps

# Read the timing views of one corner
proc read_views {corner} {
  global macro_libs
  foreach vt {LVT SLVT} {
    foreach lib [corner_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Count cells and area by top-level unit
proc report_units {stage file} {
  global units
  set counts {}
  set areas {}
  foreach unit [concat $units rest] {
    dict set counts $unit 0
    dict set areas $unit 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} {
      set unit rest
    }
    dict incr counts $unit
    dict set areas $unit [expr {[dict get $areas $unit] + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
  set total 0
  set channel [open $file a]
  puts $channel "Cells at $stage"
  foreach unit [concat $units rest] {
    set line [format "  %-12s %7d cells %10.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
    puts $line
    puts $channel $line
    incr total [dict get $counts $unit]
  }
  puts $channel [format "  %-12s %7d cells" total $total]
  puts [format "  %-12s %7d cells" total $total]
  close $channel
}

# Read a mode's constraints, failing on any name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $text]
  if {[llength $misses]} {
    error "$file names objects that do not exist: [join $misses {; }]"
  }
}

# Fail on any supply pin left off its net
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
  }
}

# Fail on any endpoint that no constraint reaches
proc check_constrained {} {
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  foreach error $errors {
    puts "Error: [lindex $error 0]"
    foreach object [lrange $error 1 10] {
      puts "  $object"
    }
  }
  if {[llength $errors]} {
    error "unconstrained endpoints"
  }
}

# Find a port by its plain name
proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# Find the clock pin that drives a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a flop's data input sees a reset pin within a few gates
proc reset_fed {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n axi_rst_n}} {
        return 1
      }
    }
    if {$depth > 0} {
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![[$source getMaster] isSequential] && [reset_fed $source [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A clock gate cell
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}
