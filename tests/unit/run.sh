#!/bin/bash
# Unit testbenches
set -u
cd "$(dirname "$0")/../.."

# Output folder and extra build options
build="${UNIT_BUILD:-build/unit}"
read -r -a extra_flags <<< "${UNIT_FLAGS:-}"

# Source files of each unit
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
declare -A sources=(
  [refbuf]="rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv models/fakeregfile_128x64.v rtl/pcc_regfile_128x64.sv rtl/pcc_refbuf.sv"
  [rotator]="rtl/pcc_pkg.sv rtl/pcc_rotator.sv"
  [filter]="rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_filter.sv"
  [lockdet]="rtl/pcc_pkg.sv rtl/pcc_lockdet.sv"
  [sequencer]="rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv models/fakeram7_64x256.v rtl/pcc_ram_64x256.sv rtl/pcc_sequencer.sv"
  [predictor]="rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv models/fakeram_256x128.v rtl/pcc_ram_256x128.sv rtl/pcc_predictor.sv"
  [echo]="rtl/pcc_pkg.sv rtl/pcc_echo.sv"
  [regport]="rtl/pcc_pkg.sv rtl/pcc_clock_gate.sv rtl/pcc_reset_sync.sv rtl/pcc_core_reset.sv rtl/pcc_axil.sv rtl/pcc_regs.sv"
  [memclock]="$design models/fakeregfile_128x64.v models/fakeram7_64x256.v models/fakeram_256x128.v tb/pcc_tb.sv"
)

# Runs of units that take plusargs, one word per run
# The error limit lets the top bench's $error fall through to its $finish, so that the
# summary in the final block still prints.
declare -A runs=(
  [memclock]="+test=workload +test=regs"
)
declare -A run_flags=(
  [memclock]="+period_ns=0.926 +verilator+error+limit+1000"
)

failed=0
count=0
for unit in "$@"; do
  if [ -z "${sources[$unit]:-}" ]; then
    echo "unit $unit: no such unit"
    failed=$((failed + 1))
    count=$((count + 1))
    continue
  fi
  top="pcc_${unit}_tb"
  out="$build/$unit"
  mkdir -p "$out"
  rm -f "$out"/run*.log

  # Build one unit
  echo "unit $unit: building in $out"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
       "${extra_flags[@]}" --top-module "$top" ${sources[$unit]} "tests/unit/$top.sv" \
       --Mdir "$out/obj" -o "$top" > "$out/build.log" 2>&1; then
    echo "unit $unit: build failed, see $out/build.log"
    failed=$((failed + 1))
    count=$((count + 1))
    continue
  fi

  # Run it once, or once per listed plusarg
  read -r -a plusargs <<< "${runs[$unit]:-}"
  if [ "${#plusargs[@]}" -eq 0 ]; then
    plusargs=("")
  fi
  for run in "${plusargs[@]}"; do
    count=$((count + 1))
    log="$out/run.log"
    label="$unit"
    if [ -n "$run" ]; then
      name="${run#+}"
      log="$out/run_${name//[^A-Za-z0-9]/_}.log"
      label="$unit $run"
    fi
    echo "unit $label: running"
    "$out/obj/$top" +verilator+quiet ${run_flags[$unit]:-} $run > "$log" 2>&1
    result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
    echo "unit $label: ${result:-no result line}, see $log"
    if [[ ! "$result" =~ ^[0-9]+\ passed,\ 0\ failed ]]; then
      failed=$((failed + 1))
    fi
  done
done

echo "$(( count - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
