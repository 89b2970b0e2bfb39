#!/usr/bin/env bash
# Crossing check of tse_top in Verilator: the bench cases with tse_crossing_check bound into the RTL; usage: run.sh [case ...]
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
build=$root/build/h_tb/crossing
kit=${PDK_ROOT:?PDK_ROOT must point at the kits}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(core_reset apb_reset both_resets closes test_mode capture_order)
fi

# BUILD
source "$root/tests/kit_models.sh"
rtl=(rtl/tse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tse_pkg.sv$'))

mkdir -p "$build"
verilator --binary --timing -j 4 --top-module tse_top_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build" -o tse_crossing_tb \
  "${models[@]}" "${rtl[@]}" tb/tse_top_tb.sv tests/crossing/tse_crossing_check.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "crossing: BUILD FAILED"
  exit 1
}

# RUN
# The bench's own verdict is shown but does not decide this check. Its error limit is lifted so
# that every case runs to its end.
failed=0
seed=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  set +e
  "$build/tse_crossing_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+$((seed += 1)) \
    +max_errors=1000000 +period_ns=7.5 +verilator+quiet > "$log" 2>&1
  set -e
  bench=$(grep -o "^BENCH \(PASS\|FAIL\)" "$log" | tail -n 1)
  if grep -qx "CROSSING PASS" "$log" && ! grep -q "%Error" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-13s %s  (bench: %s)\n' "$name" "$result" "${bench#BENCH }"
  grep "^CROSSING \(status\|result\|load\|start\|outcomes\)" "$log" | sed 's/^CROSSING /              /'
  if [ $result = FAIL ]; then
    grep -m 6 "CROSSING ERROR\|%Error" "$log" | sed 's/^/              /' || true
  fi
done

echo "$(( ${#cases[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
