#!/usr/bin/env bash
# Usage: runs/18-figures/run.sh, after runs/18-figures/build.sh
set -euo pipefail

cd "$(dirname "$0")/../.."
here=runs/18-figures
bench=build/figures/obj/figures_tb
results=build/figures/results
[ -x "$bench" ] || { echo "$bench is missing, run $here/build.sh first"; exit 1; }

# NUM_TERMS VARIANTS
# Built before any simulation starts, to stay within four threads.
"$here/build.sh" 6
"$here/build.sh" 8

rm -rf "$results"
mkdir -p "$results"/{sweep4,single,preclose,pattern,many,nt6,nt8}

# JOB POOL
# Every job writes one result file, and at most four jobs (one simulation each) run at once.
start() {
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 1; done
  "$@" &
}

# SIMULATION
# Each run must end with the bench's DONE line and no error, else it is
# listed in failed.txt and the script fails at the end.
simulate() {
  local binary=$1
  shift
  local output
  output=$("$binary" "$@" 2>&1) || true
  if ! grep -q '^DONE .*, 0 errors$' <<< "$output"; then
    echo "$binary $*" >> "$results/failed.txt"
  fi
  printf '%s\n' "$output"
}

search() { simulate "$bench" +test=cycles "$@" | grep '^RES\|ERROR' || true; }

# PLACEMENTS
table=none,row_bottom,row_top,diag,antidiag,slice0,slice1,slice2,slice3,slices01,slices23,slices01_hi,b0_15,b16k_6,b768_1023,b0_255,all
table_closes=slice2,slice0,slices01,row_bottom,none
four=sb0_slice0,sb0_slice1,sb0_slice2,sb0_slice3,b0_3,b12_15,sb63_slice0,b1020_1023,sb0_1_slice0,row_bottom,row_top,diag,antidiag,slice0,slice1,slice2,slice3,slices01,slices23,slices01_hi,none
preclose=none,slice3,slice0,b0_15,row_bottom,sb0_slice3,b0_3
fixed=none,row_bottom,slice0,b0_15,b16k_6,b16k_7,b16k_8,b768_1023,b0_255,all,b0_3,b0_31,b0_127,b0_511,b0_767,b256_511,b512_527,even,sb_alt_full,sb_alt_full_odd,slices01,sb0_slice0,b12_15

# RANDOM CLOSE PATTERNS AROUND THE START WRITE
pattern() {
  local delay=$1
  for placement in none slice0 row_bottom b0_15; do
    simulate "$bench" +test=cycles +pattern +start_delay=$delay +placements=$placement +repeats=150 +seed=$((delay * 7)) |
      grep '^RES\|^PATTERN\|ERROR' | sed "s/^/sd$delay /" || true
  done > "$results/pattern/sd$delay.txt"
}

for delay in 20 30 40 50; do
  start pattern $delay
done

# AT MOST FOUR PER SUPERBLOCK, CLOSES EVERY GAP CYCLES
close_gap() {
  local gap=$1
  for phase in $(seq 0 15); do
    search +closes=1 +gap=$gap +close_phase=$phase +placements=$four | sed "s/^/gap$gap ph$phase /"
  done > "$results/sweep4/close_gap$gap.txt"
}

for gap in 8 9 10 13 16; do
  start close_gap $gap
done

# INTERFACE ITEMS
item() {
  local binary=$1 test=$2 file=$3
  simulate "$binary" +test=$test | grep -v '^- ' > "$file" || true
}

for test in close_window core_first apb_first ro_writes open_drop core_alone queue load_status; do
  start item "$bench" $test "$results/$test.txt"
done

for terms in 6 8; do
  start item build/figures/nt$terms/obj/figures_tb load_status "$results/nt$terms/load_status.txt"
done

# CLOSES STARTING BEFORE THE START WRITE
pre_close() {
  local gap=$1
  for delay in $(seq 0 40); do
    search +closes=1 +gap=$gap +start_delay=$delay +placements=$preclose | sed "s/^/gap$gap sd$delay /"
  done > "$results/preclose/gap$gap.txt"
}

for gap in 8 9 11 16; do
  start pre_close $gap
done

# ONE CLOSE AT EACH PHASE OF THE SEARCH
single_close() {
  local placement=$1
  for phase in $(seq 0 4 560); do
    simulate "$bench" +test=cycles +closes=1 +max_closes=1 +close_phase=$phase +placements=$placement |
      grep '^RES' | sed "s/^/ph$phase /" || true
  done > "$results/single/$placement.txt"
}

for placement in slice3 none b0_15 row_bottom; do
  start single_close $placement
done

# AT MOST FOUR PER SUPERBLOCK, RANDOM CLOSE PHASES
close_random() {
  for phase in $(seq 0 15); do
    search +closes=1 +gap=8 +close_phase=$phase +placements=rand4x +repeats=5 +seed=$((100 + phase)) |
      sed "s/^/gap8 ph$phase /"
  done > "$results/sweep4/close_rand.txt"
}

start close_random

# AT MOST FOUR PER SUPERBLOCK, NO CLOSES
no_close() {
  {
    search +placements=$four
    search +placements=rand4 +repeats=40 +seed=11
    search +placements=rand4x +repeats=40 +seed=12
  } > "$results/sweep4/noclose.txt"
}

start no_close

# SUPERBLOCK COUNTS FOR THE FIT
many() {
  local name=$1
  shift
  simulate "$bench" +test=cycles "$@" | grep '^RES\|^SBCOUNTS' > "$results/many/$name.txt" || true
}

start many fixed +placements=$fixed
start many randany +placements=randany +repeats=60 +seed=5
start many randsb +placements=randsb +repeats=60 +seed=6
start many randp +placements=randp +repeats=60 +seed=7

# CYCLES TABLES
table() {
  simulate "$bench" +test=cycles +placements=$table | grep '^CYCLES' > "$results/table.txt" || true
}

table_closes() {
  simulate "$bench" +test=cycles +closes=1 +placements=$table_closes | grep '^CYCLES' > "$results/table_closes.txt" || true
}

start table
start table_closes

# CAPTURE LAG
# Every worst lag is reached by trial 77, so 100 trials leave a margin.
capture_lag() {
  for offset in 0.3 1.1 2.5 3.7 5.1 6.3 7.7 8.9 10.2 11.6 12.9 14.1 15.4 16.6 18.0 19.6; do
    simulate "$bench" +test=capture_lag +apb_offset=$offset +trials=100 | grep 'LAG SUMMARY' | sed "s/^/offset $offset: /" || true
  done > "$results/capture_lag.txt"
}

start capture_lag

wait

# FIT
python3 "$here/fit.py" "$results/many" > "$results/fit.txt"

echo "results in $results after $SECONDS s"
errors=$(grep -rl 'ERROR\|%Error' "$results" || true)
if [ -n "$errors" ] || [ -s "$results/failed.txt" ]; then
  echo "FAILED: errors in ${errors:-no result file}, $(wc -l < "$results/failed.txt" 2>/dev/null || echo 0) runs without a clean end"
  exit 1
fi
