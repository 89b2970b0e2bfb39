#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT must point at the kits}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

if [ $# -lt 3 ]; then
  echo "usage: $0 CHAINS.json BUILD NETLIST [NETLIST ...]"
  exit 2
fi
chains=$1
build=$2
shift 2
netlists=("$@")
for file in "$chains" "${netlists[@]}"; do
  test -f "$file" || { echo "scan shift: $file not found"; exit 1; }
done

# BENCH
mkdir -p "$build"
python3 "$root/tests/scan/shift_bench.py" --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$chains" "$build/scan_shift_tb.sv"

# BUILD
source "$root/tests/kit_models.sh"
start=$(date +%s)
verilator --binary --timing -j 4 --top-module scan_shift_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o scan_shift_tb \
  "${models[@]}" "${netlists[@]}" "$build/scan_shift_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "scan shift: BUILD FAILED"
  exit 1
}
echo "scan shift: built in $(( $(date +%s) - start )) s"

# RUN
# Two seeds for the flops' initial state, so that leftover contents cannot
# pass for the pattern.
failed=0
for seed in 1 2; do
  log="$build/run_$seed.log"
  start=$(date +%s)
  set +e
  "$build/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+quiet > "$log" 2>&1
  status=$?
  set -e
  if [ $status -eq 0 ] && grep -qx "SCAN PASS" "$log" && ! grep -q "FAIL\|%Error" "$log"; then
    echo "scan shift: seed $seed PASS in $(( $(date +%s) - start )) s, $(grep -c ' PASS length' "$log") chains"
  else
    failed=$((failed + 1))
    echo "scan shift: seed $seed FAIL (exit $status)"
    grep -m 12 "FAIL\|%Error" "$log" || tail -5 "$log"
  fi
done
grep "^chain" "$build/run_1.log" | sed 's/^/  /'
echo "$(( 2 - failed )) passed, $failed failed"
[ $failed -eq 0 ]
