# Nagaland-TSE build: RTL checks, bench, both flow levels and sign-off.

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all bench cases fourstate lint signoff-function signoff-early ci signoff signoff-levels signoff-own clean
.PHONY: top-build signoff-slice signoff-top

all: bench

# RTL AND BENCH
cases:
	python3 tests/gen_cases.py

bench:
	bash tests/run_bench.sh

fourstate:
	bash tests/fourstate/run.sh

# FLOW
include flow/slice.mk
include flow/top.mk
include tests/scan/scan.mk
include tests/crossing/crossing.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/floorplan.mk

# SIGN-OFF
signoff-function:
	signoff run signoff/tse_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-ci/tse_slice
	signoff run signoff/tse_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-ci/tse_top

signoff-early:
	signoff run signoff/tse_slice.toml --early $(SLICE_PLACED_ODB) -j 8 --out build/signoff-early/tse_slice
	signoff run signoff/tse_top.toml --early $(TOP_SYNTH_V) -j 8 --out build/signoff-early/tse_top

ci:
	bash scripts/ci.sh

# FULL SIGN-OFF
# Rebuilds both levels from the sources to GDS, the ECO rounds and the
# extractions that they read included, runs the sign-off command at each
# level and then the project's own checks, and stops at the first failure.
# It takes hours and runs outside CI. The slice's sign-off runs beside the
# top's layout, since the top's levels and power checks read its result.
# TOP_CLOSURE is the top's last ECO round (top-eco or top-eco2), and its flow
# variant is the database that sign-off and the hand-off read.
TOP_CLOSURE ?= top-eco2
TOP_FINAL_VARIANT = $(patsubst top-%,%,$(TOP_CLOSURE))

signoff: clean
	$(MAKE) --no-print-directory slice-eco3
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory -j 2 signoff-slice top-build
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-own

top-build:
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory $(TOP_CLOSURE)

signoff-slice:
	signoff run signoff/tse_slice.toml -j 4

signoff-top:
	signoff run signoff/tse_top.toml -D variant=$(TOP_FINAL_VARIANT) -j 12

signoff-levels: signoff-slice
	$(MAKE) --no-print-directory signoff-top

signoff-own:
	$(MAKE) --no-print-directory -j 4 --output-sync=target fourstate crossing slice-check-floorplan top-check-floorplan \
	  scan-chains-slice scan-chains-top scan-shift-slice scan-shift-top clock-tree \
	  flat-timing grid-margin

clean:
	rm -rf build/*
