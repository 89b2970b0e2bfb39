# RELEASE 1.1 OWN CHECKS
ECO_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The ECO top and its sign-off run. The slice is the 1.0 one.
ECO_TOP_ODB ?= $(ECO_CHECK_ROOT)/build/top/results/ihp-sg13g2/tse_top/eco1/6_final.odb
ECO_TOP_SIGNOFF ?= $(ECO_CHECK_ROOT)/build/signoff/tse_top_eco1
ECO_SLICE_ODB ?= $(ECO_CHECK_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/eco2/6_final.odb
ECO_SLICE_SIGNOFF ?= $(ECO_CHECK_ROOT)/build/signoff/tse_slice
ECO_RTL ?= $(ECO_CHECK_ROOT)/build/eco1/src/rtl
ECO_CHECKS ?= $(ECO_CHECK_ROOT)/build/checks/eco1
ECO_SCAN ?= $(ECO_CHECK_ROOT)/build/scan/eco1
ECO_OWN_JOBS ?= 4

.PHONY: eco1-own eco1-inputs eco1-check-floorplan eco1-scan eco1-clock-tree eco1-flat-timing eco1-grid-margin
.PHONY: eco1-compare

# INPUTS
ECO_SIGNOFF_FILES := report.json layout/final.v layout/final.odb \
  parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef power/instances.tsv \
  $(foreach net,VDD VSS,ir/$(net).current.csv ir/$(net).voltage.csv)
ECO_OWN_INPUTS = $(ECO_TOP_ODB) $(ECO_SLICE_ODB) $(ECO_RTL)/tse_pkg.sv \
  $(addprefix $(ECO_TOP_SIGNOFF)/,$(ECO_SIGNOFF_FILES)) $(addprefix $(ECO_SLICE_SIGNOFF)/,$(ECO_SIGNOFF_FILES))

# Each database must hash as its sign-off report lists it, so that a
# database rebuilt after sign-off is never checked against the old run.
eco_recorded = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
  $(1)/report.json $(patsubst $(ECO_CHECK_ROOT)/%,%,$(abspath $(2)))
eco_signed = test "$$($(call eco_recorded,$(1),$(2)))" = "$$(sha256sum < $(2) | cut -d' ' -f1)" || \
  { echo "eco1-own: $(2) is not the database that $(1) signed off"; exit 1; }

eco1-inputs:
	@missing=0; for file in $(ECO_OWN_INPUTS); do \
	  test -s $$file || { echo "eco1-own: missing $$file"; missing=$$((missing + 1)); }; \
	done; test $$missing -eq 0
	@test "$(notdir $(ECO_TOP_ODB))" = 6_final.odb || \
	  { echo "eco1-own: $(ECO_TOP_ODB) is no 6_final.odb, and checks.mk reads sign-off's SPEF only for that name"; exit 1; }
	@$(call eco_signed,$(ECO_TOP_SIGNOFF),$(ECO_TOP_ODB))
	@$(call eco_signed,$(ECO_SLICE_SIGNOFF),$(ECO_SLICE_ODB))
	@echo "eco1-own: inputs present, $(notdir $(ECO_TOP_SIGNOFF)) and $(notdir $(ECO_SLICE_SIGNOFF)) read these databases"

# CHECKS
# The 1.0 targets run in a make of their own, on the ECO database and with
# their output folders moved.
ECO_CHECK_VARIABLES = CHECKS_WORK=$(abspath $(ECO_CHECKS)) \
  CHECK_TOP_ODB=$(abspath $(ECO_TOP_ODB)) CHECK_TOP_SIGNOFF=$(abspath $(ECO_TOP_SIGNOFF)) \
  CHECK_SLICE_ODB=$(abspath $(ECO_SLICE_ODB)) CHECK_SLICE_SIGNOFF=$(abspath $(ECO_SLICE_SIGNOFF))
ECO_SCAN_VARIABLES = SCAN_WORK=$(abspath $(ECO_SCAN)) \
  SCAN_TOP_ODB=$(abspath $(ECO_TOP_ODB)) SCAN_SLICE_ODB=$(abspath $(ECO_SLICE_ODB)) \
  SCAN_CHAINS="$(SCAN_CHAINS) --package $(abspath $(ECO_RTL))/tse_pkg.sv --rtl $(abspath $(ECO_RTL))"

eco1-check-floorplan: eco1-inputs
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory top-check-floorplan TOP_FLOORPLAN_ODB=$(abspath $(ECO_TOP_ODB)) \
	  > $(ECO_CHECKS)/top_floorplan.log 2>&1; status=$$?; cat $(ECO_CHECKS)/top_floorplan.log; exit $$status

eco1-scan: eco1-inputs
	$(MAKE) --no-print-directory scan-shift-top $(ECO_SCAN_VARIABLES)

eco1-clock-tree: eco1-inputs
	$(MAKE) --no-print-directory clock-tree $(ECO_CHECK_VARIABLES)

eco1-flat-timing: eco1-inputs
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARIABLES)

eco1-grid-margin: eco1-inputs
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory grid-margin $(ECO_CHECK_VARIABLES)

eco1-own:
	$(MAKE) --no-print-directory -j $(ECO_OWN_JOBS) --output-sync=recurse \
	  eco1-check-floorplan eco1-scan eco1-clock-tree eco1-flat-timing eco1-grid-margin

# BEFORE AND AFTER
ECO_BEFORE_CHECKS ?= $(ECO_CHECK_ROOT)/build/checks
ECO_BEFORE_SCAN ?= $(ECO_CHECK_ROOT)/build/scan

eco1-compare:
	python3 $(ECO_CHECK_ROOT)/eco/compare_checks.py \
	  --side 1.0 $(ECO_BEFORE_CHECKS) $(ECO_BEFORE_SCAN) --side 1.1 $(ECO_CHECKS) $(ECO_SCAN) \
	  --out $(ECO_CHECKS)/compare.txt
