# Timing view of one corner
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set corner $::env(VIEW_CORNER)

# Read the final layout with this corner alone, since a second corner leaks its clock-to-output into the view
read_db $final_db
read_single_corner $corner

# Read the constraints without the port driving cells, which the model would count into every arc
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell.*$} $text {} text
set view_sdc $build/views_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef -corner $corner [file rootname $final_db]_$corner.spef

# Write the model, with the clock source latency at zero so that only the tree inside counts
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# Give the cell the area of the die outline, which the model would otherwise count from its instances alone
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [format %.2f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]]
set lib $build/${design}_$corner.lib
set channel [open $lib]
set text [read $channel]
close $channel
if {![regsub {(cell\s*\(\s*"?[^)"]*"?\s*\)\s*\{[^\}]*?\n\s*area\s*:\s*)[0-9.eE+-]+} $text "\\1$outline" text]} {
  error "No cell area found in $lib"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "Cell area in $lib set to the outline, $outline um2"
