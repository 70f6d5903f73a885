#!/bin/bash
# Scan shift simulation
set -euo pipefail
build=${BUILD:-build/pcc}
netlist=${NETLIST:-$build/final.v}
chains=${CHAINS:-$build/reports/scan_chains.txt}
work=${WORK:-$build/scan_sim}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Copy the kit's RVT models under the flavours in use. Flop outputs get 1 ps, so that a zero-delay clock tree
# cannot let a flop see its neighbour's new value in the same edge.
echo "Preparing cell models in $work"
for flavour in L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #1 (Q, int_fwire_IQ);/' \
        "$file" > "$work/$(basename "$file" .v)_${flavour}.v"
  done
done

# Take each chain's length from the stitching report
lengths=$(awk '/^chain/ {printf "+length%d=%d ", $2, $4}' "$chains")
echo "Chains: $lengths"

# Compile and shift
echo "Compiling $netlist"
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb tests/scan/scan_tb.v "$netlist" "$work"/*.v models/*.v \
  2> >(grep -v "sorry: ifnone" >&2)
echo "Shifting"
vvp -n "$work/scan.vvp" $lengths | tee "$work/scan.log"
grep -q "^SCAN PASS" "$work/scan.log"
