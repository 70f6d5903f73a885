# Synthesis
yosys -import
source flow/config.tcl

# Read cells and macros
set cell_libs [corner_libs SS LVT]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Swap the RTL clock gate for one on the kit's ICG cell, so that each gate is one cell with its test enable on SE
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] ne "pcc_clock_gate.sv"} {
    lappend sources $file
  }
}
lappend sources flow/pcc_clock_gate.v

# Elaborate
set parameters {}
if {[info exists ::env(NUM_TAPS)] && $::env(NUM_TAPS) ne ""} {
  lappend parameters -G NUM_TAPS=$::env(NUM_TAPS)
}
read_slang {*}$sources --top $design --keep-hierarchy {*}$parameters
hierarchy -check -top $design

# Map arrays to registers a word at a time, so that every register keeps its RTL name. Widened, an array took
# the name of its first word, and the RTL comparison found 912 registers without a partner. Registers are kept
# out of read ports too: a case table behind a register became a ROM with an unnamed output register, and the
# RTL comparison could not match the 18 flops of the echo measure's arctangent table.
yosys proc
yosys opt_expr
yosys opt_clean
yosys memory -nowiden -nordff

# Map to generic gates, with Booth multipliers and carries on a Kogge-Stone tree. Against the default carries the
# tree halved the sum of negative slack after placement.
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v

# Gate the register banks that load on events, one gate for each enable of the bank units. The pass gates whole
# modules, so registers already behind a gate of the RTL lose their enables to a multiplexer first. A register
# whose synchronous reset wins over its load enable is made to load on either, so that its gate opens for the
# reset too; gated by the load enable alone, it would keep its value through a reset.
yosys select -set bank_units {*}$bank_units
yosys select -set gated_flops @bank_units w:clk w:axi_clk %u %co1 %n %i t:\$_*DFF* %i
dffunmap -ce-only @gated_flops
yosys select -set reset_first @bank_units t:\$_SDFFE_* %i
dfflegalize -cell {$_SDFFCE_???P_} 01 -cell {$_SDFFCE_???N_} 01 @reset_first
opt_merge @bank_units
opt_clean
clockgate -pos {*}$bank_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $bank_min_flops @bank_units
yosys rename -enumerate -pattern bank_gate_% @bank_units t:[lindex $bank_gate 0] %i

# Name each flop after its register bit
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use

# Map logic for the core period at the slow corner
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use
opt_clean -purge

# Flatten, keeping the unit path in every name
yosys rename -enumerate -pattern cell% {t:*}
flatten
opt_clean -purge

# Tie constants, one cell per pin
setundef -zero
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf {*}$synth_buffer
opt_clean -purge

# Check and write
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
