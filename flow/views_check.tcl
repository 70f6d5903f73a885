# Hand-off constraints in plain OpenSTA
source flow/config.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build/views
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/${design}_$mode.sdc"}]
puts "Checking $sdc at $corner"

# Read the hand-off netlist and parasitics with the kit's timing views
foreach vt {LVT SLVT} {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# Read the constraints with every warning caught. A sourced file is refused, since the chip team will not have
# the sign-off tool that the project's own constraints source.
rename source source_refused
proc source {args} {
  error "the constraints source [lindex $args end]"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [string trim [sta::redirect_string_end]]
rename source {}
rename source_refused source
if {$failed} {
  puts "Views check: FAIL, $sdc did not read: $message"
  exit 1
}
if {$warnings ne ""} {
  puts $warnings
  puts "Views check: FAIL, $sdc read with warnings"
  exit 1
}

# Fail on clocks, loops and port delays that the timer finds missing or ambiguous
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  puts "Views check: FAIL, check_setup reports the problems above"
  exit 1
}

# Find the registers behind each clock gate
set gated {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set frontier [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        } else {
          dict set gated [get_full_name $cell] 1
        }
      }
    }
    set frontier $next
  }
}

# Fail on an unconstrained endpoint, a register pin or an output port, unless registers behind a clock gate are
# all that feed it. With scan_en held high, OpenSTA passes no clock through the kit's clock gate, so those
# registers launch nothing in shift mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unclocked 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set starts {}
  if {[llength [get_pins -quiet $endpoint]]} {
    set starts [get_fanin -to [get_pins $endpoint] -flat -startpoints_only -only_cells]
  } elseif {[llength [get_ports -quiet $endpoint]]} {
    # An output port, such as the AXI read data, whose registers sit behind a bank gate
    set starts [get_fanin -to [get_ports $endpoint] -flat -startpoints_only -only_cells]
  }
  if {![llength $starts]} {
    puts "Views check: FAIL, $endpoint is unconstrained"
    exit 1
  }
  foreach start $starts {
    if {![dict exists $gated [get_full_name $start]]} {
      puts "Views check: FAIL, $endpoint is unconstrained and fed from [get_full_name $start]"
      exit 1
    }
  }
  incr unclocked
}
puts "[dict size $gated] registers behind clock gates; $unclocked endpoints fed only by them are left untimed"

# Print the worst slack of the paths that cross between the clocks, which bounds the skew between the two pins
foreach {from to} {clk axi_clk axi_clk clk} {
  set slacks {}
  foreach {side label} {max setup min hold} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
    lappend slacks [format "%s slack %.1f ps" $label [get_property $path slack]]
  }
  puts "$from to $to: [join $slacks {, }]"
}

# Print the worst slack that the constraints give here, for comparison with the flow's own
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Views check: PASS, %s mode at %s reads cleanly; setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
