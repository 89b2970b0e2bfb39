#!/usr/bin/env bash
# Builds tse_top_tb in Verilator and runs every bench case; usage: tests/run_bench.sh [case ...]
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=${BENCH_BUILD:-$root/build/h_tb/verilator}
kit=${PDK_ROOT:?PDK_ROOT must point at the kits}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(workload basic wrap links closes backpressure core_reset apb_reset both_resets test_mode mixed1 mixed2
         capture_order end_report)
fi

# BUILD
source "$root/tests/kit_models.sh"
rtl=(rtl/tse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tse_pkg.sv$'))

mkdir -p "$build"
verilator --binary --timing -j 2 --top-module tse_top_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build" -o tse_top_tb \
  "${models[@]}" "${rtl[@]}" tb/*.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
}

# RUN
failed=0
seed=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  start=$(date +%s.%N)
  set +e
  "$build/tse_top_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+$((seed += 1)) ${BENCH_ARGS:-} +period_ns=7.5 +verilator+quiet > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|BENCH ERROR\|%Error" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-13s %s %6.2f s\n' "$name" "$result" "$seconds"
  grep '^FIGURE\|^END REPORT' "$log" | sed 's/^/              /' || true
  if [ $result = FAIL ]; then
    grep -m 8 "BENCH ERROR\|BENCH FAIL\|%Error" "$log" | sed 's/^/              /' || true
  fi
done

echo "$(( ${#cases[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
