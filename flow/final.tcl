# Final layout and views
source flow/config.tcl
source flow/common.tcl
source flow/post_config.tcl
source flow/post_common.tcl
set_thread_count $threads

# Read the layout after the ECO and the cut repair
read_db $build/cuts.odb
read_corner_views
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Fill the rows, with SLVT fillers too, since the placer wants a filler of each Vt that the rows hold
filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
global_connect
check_placement -verbose
check_supplies

# Rename any net that shares a name with a cell, since Verilog keeps nets and instances in one scope. The tree
# stage already names its own nets apart from their buffers, so that extractions read back before this stage
# keep the nets' internal nodes.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && ![llength [$net getBTerms]]} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from the cells of the same name"

# Write the layout and netlist before extraction, which drops the router's patches
set stem [file rootname $final_db]
write_db $final_db
write_def $stem.def
write_verilog $stem.v
file copy -force constraints/func.sdc $build/${design}_func.sdc
file copy -force constraints/shift.sdc $build/${design}_shift.sdc

# Extract parasitics. The kit has one set of extraction rules, so the corners get the same SPEF.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  write_spef ${stem}_$corner.spef
}
read_corner_parasitics $stem
report_stage final
set timing $reports/final_timing.txt
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 -format end > $timing
report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -format end >> $timing
report_clock_skew >> $timing

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build/$design.lef

# Stream the GDS from the DEF with the kit's layer map, the cells kept as instances of the kit's layouts
exec klayout -zz -rd design=$design -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd def_file=$stem.def \
  -rd gds_files=[join $gds_files] -rd allow_empty=$gds_allow_empty -rd gds_file=$stem.gds \
  -r flow/gds.py >@ stdout 2>@ stderr
