# Hold buffer and Vt mix
source flow/config.tcl
source flow/post_config.tcl

# Limits, tightened from the environment to see the check fail
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : $hold_area_limit}]
set slvt_limit [expr {[info exists ::env(SLVT_SHARE_LIMIT)] ? $::env(SLVT_SHARE_LIMIT) : $slvt_share_limit}]

# Read the layout
set layout [expr {[info exists ::env(MIX_DB)] ? $::env(MIX_DB) : $final_db}]
puts "Reading $layout"
read_db $layout
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count logic cells, leaving out memories, taps and fill. Hold buffers are the delay cells and the buffers that
# repair named as hold buffers.
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[$master getName] in $hold_cells || [string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match $fast_vt_cells [$master getName]]} {
    incr slvt
  }
}

# Judge
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set failures 0
set report_file [expr {[info exists ::env(CELL_MIX_REPORT)] ? $::env(CELL_MIX_REPORT) : "$reports/cell_mix.txt"}]
set report [open $report_file w]
foreach {label value limit text} [list \
    "Hold buffers" $hold_share $hold_limit [format "%d cells, %.1f of %.1f um2 of cell area" $hold_count $hold_area $area] \
    "SLVT cells" $slvt_share $slvt_limit [format "%d of %d cells" $slvt $cells]] {
  set verdict ok
  if {$value > $limit} {
    set verdict OVER
    incr failures
  }
  set line [format "%-13s %5.1f%% against %5.1f%%  %-4s (%s)" $label $value $limit $verdict $text]
  puts $line
  puts $report $line
}
close $report
if {$failures} {
  puts "Cell mix: FAIL"
  exit 1
}
puts "Cell mix: PASS"
