#!/bin/bash
# Unit testbenches
set -u
cd "$(dirname "$0")/../.."

# Source files of each unit
declare -A sources=(
  [refbuf]="models/fakeregfile_128x64.v rtl/pcc_regfile_128x64.sv rtl/pcc_refbuf.sv"
  [rotator]="rtl/pcc_rotator.sv"
  [filter]="rtl/pcc_clock_gate.sv rtl/pcc_filter.sv"
  [lockdet]="rtl/pcc_lockdet.sv"
  [sequencer]="models/fakeram7_64x256.v rtl/pcc_ram_64x256.sv rtl/pcc_sequencer.sv"
  [predictor]="models/fakeram_256x128.v rtl/pcc_ram_256x128.sv rtl/pcc_predictor.sv"
  [echo]="rtl/pcc_echo.sv"
  [regport]="rtl/pcc_clock_gate.sv rtl/pcc_reset_sync.sv rtl/pcc_axil.sv rtl/pcc_regs.sv"
)

failed=0
for unit in "$@"; do
  top="pcc_${unit}_tb"
  out="build/unit/$unit"
  mkdir -p "$out"

  # Build and run one unit
  echo "unit $unit: building"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" rtl/pcc_pkg.sv ${sources[$unit]} "tests/unit/$top.sv" \
       --Mdir "$out/obj" -o "$top" > "$out/build.log" 2>&1; then
    echo "unit $unit: build failed, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$out/obj/$top" +verilator+quiet > "$out/run.log" 2>&1
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1)
  echo "unit $unit: ${result:-no result line}"
  if [[ ! "$result" =~ ^[0-9]+\ passed,\ 0\ failed ]]; then
    failed=$((failed + 1))
  fi
done

echo "$(( $# - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
