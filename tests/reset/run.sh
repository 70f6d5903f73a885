#!/bin/bash
# Four-state reset simulation, of the RTL or of a netlist given in NETLIST
set -euo pipefail
build=${BUILD:-build/pcc}
work=${WORK:-$build/reset_sim}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

if [ -z "${NETLIST:-}" ]; then
  # Elaborate the RTL to plain Verilog, which Icarus reads, keeping every process as written
  echo "Elaborating the RTL"
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  TMPDIR=/tmp yosys -q -p "read_slang $rtl models/*.v --top pcc; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/pcc_rtl.v"
  sources="$work/pcc_rtl.v"
else
  # Copy the kit's RVT models under the flavours in use, flop outputs delayed by 1 ps
  echo "Preparing cell models for $NETLIST"
  for flavour in L SL; do
    for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
          -e 's/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/' \
          -e 's/buf (Q, int_fwire_IQ);/buf #1 (Q, int_fwire_IQ);/' \
          "$file" > "$work/$(basename "$file" .v)_${flavour}.v"
    done
  done
  sources="$NETLIST $work/*_L.v $work/*_SL.v models/*.v"
fi

# Compile and run
echo "Compiling"
iverilog -g2012 -o "$work/reset.vvp" -s reset_tb tests/reset/reset_tb.v $sources 2> >(grep -v "sorry: ifnone" >&2)
echo "Running"
vvp -n "$work/reset.vvp" ${PLUSARGS:-} | tee "$work/reset.log"
grep -q "^RESET PASS" "$work/reset.log"
