#!/bin/bash
# Register port across a core reset
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/reset_port}
mkdir -p "$work"

# Build the top with the memory models
echo "reset-port: building in $work"
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing --assert -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module pcc_reset_port_tb $design models/*.v tests/extra/pcc_reset_port_tb.sv \
     --Mdir "$work/obj" -o pcc_reset_port_tb > "$work/build.log" 2>&1; then
  echo "reset-port: build failed, see $work/build.log"
  exit 1
fi

# Run the sweep
echo "reset-port: running"
"$work/obj/pcc_reset_port_tb" +verilator+quiet | tee "$work/run.log"
grep -q "^RESET PORT PASS" "$work/run.log"
