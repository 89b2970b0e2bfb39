#!/usr/bin/env bash
# Usage: runs/18-figures/build.sh [NUM_TERMS]
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
bench=$root/runs/18-figures/figures_tb.sv
kit=${PDK_ROOT:?PDK_ROOT must point at the kits}/ihp-sg13g2/libs.ref
export TMPDIR=/tmp
source "$root/tests/kit_models.sh"

# SOURCES
# A NUM_TERMS variant is built from its own copy of rtl/ with the package edited.
terms=${1:-}
if [ -z "$terms" ]; then
  build=$root/build/figures
else
  build=$root/build/figures/nt$terms
  rm -rf "$build/rtl"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  sed -i "s/localparam int NUM_TERMS = [0-9]*;/localparam int NUM_TERMS = $terms;/" "$build/rtl/tse_pkg.sv"
  grep -q "NUM_TERMS = $terms;" "$build/rtl/tse_pkg.sv"
  cd "$build"
fi
rtl=(rtl/tse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tse_pkg.sv$'))

# BUILD
mkdir -p "$build/obj"
verilator --binary --timing -j 4 --top-module figures_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o figures_tb \
  "${models[@]}" "${rtl[@]}" "$bench" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BUILD FAILED"
  exit 1
}
echo "built $build/obj/figures_tb"
