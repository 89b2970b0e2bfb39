# HAND-OFF
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# RELEASES
# Release 1.2 is the top that make signoff closes. Releases 1.0 and 1.1 are
# built at the commit that the README names.
HANDOFF_RELEASE ?= 1.2
HANDOFF_TOP_VARIANT_1.2 = $(TOP_FINAL_VARIANT)
HANDOFF_TOP_RUN_1.2 = tse_top
HANDOFF_TOP_PACKAGE_1.2 = rtl/tse_pkg.sv

HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff/$(HANDOFF_RELEASE)
HANDOFF_TEST ?= $(HANDOFF_ROOT)/build/handoff-test/$(HANDOFF_RELEASE)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := openroad -exit -no_splash -threads 2
HANDOFF_PYTHON_DB := openroad -python -exit -no_splash -threads 2

.PHONY: handoff handoff-check handoff-copy handoff-slice-lef handoff-gds handoff-top-views handoff-netlists
.PHONY: handoff-grid handoff-notes handoff-manifest handoff-readback-bad

# INPUTS
# The databases that sign-off read and its folder for each level. The
# constraints and the scan package come from a commit, so that edits in the
# work tree during a hand-off can't reach it.
HANDOFF_SLICE_ODB ?= $(HANDOFF_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/eco3/6_final.odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_SLICE_ODB:.odb=.gds)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_ROOT)/build/slice/abstract
HANDOFF_TOP_ODB ?= $(HANDOFF_ROOT)/build/top/results/ihp-sg13g2/tse_top/$(HANDOFF_TOP_VARIANT_$(HANDOFF_RELEASE))/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_ODB:.odb=.gds)
HANDOFF_SLICE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/tse_slice
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/$(HANDOFF_TOP_RUN_$(HANDOFF_RELEASE))
HANDOFF_TOP_PACKAGE ?= $(HANDOFF_TOP_PACKAGE_$(HANDOFF_RELEASE))
HANDOFF_TOP_RUN = $(HANDOFF_TOP_RUN_$(HANDOFF_RELEASE))
HANDOFF_SLICE_SPEF_DIR ?= $(HANDOFF_SLICE_SIGNOFF)/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_COMMIT ?= HEAD
HANDOFF_VERDICTS ?= PASS

# sign-off keys its inputs by their path from the project's root.
handoff_key = $(patsubst $(HANDOFF_ROOT)/%,%,$(abspath $(1)))

# CORNERS
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELLS_typ := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
handoff_spef = $(HANDOFF_CELLS_$(1):sg13g2_stdcell_%=%).spef
handoff_top_libs = $(CHECK_KIT_LIB)/$(HANDOFF_CELLS_$(1)).lib \
  $(CHECK_KIT_LIB)/$(CHECK_TOP_SRAM)_$(HANDOFF_SRAM_$(1)).lib $(HANDOFF_DIR)/slice/tse_slice_$(1).lib
HANDOFF_SRAMS := $(CHECK_SLICE_SRAMS) $(CHECK_TOP_SRAM)
HANDOFF_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# FOLDERS
HANDOFF_SLICE := $(HANDOFF_DIR)/slice
HANDOFF_TOP := $(HANDOFF_DIR)/top
HANDOFF_GRID := $(HANDOFF_DIR)/grid
HANDOFF_NOTES := $(HANDOFF_DIR)/notes
HANDOFF_SOURCE := $(HANDOFF_TEST)/source
HANDOFF_COPIES := $(HANDOFF_LOGS)/copies.txt

# SIGN-OFF RECORDS
# Each file against the hash that its level's report.json gives it.
HANDOFF_SLICE_INPUTS = \
  $(HANDOFF_SLICE_ODB)=$(HANDOFF_SLICE)/tse_slice.odb $(HANDOFF_SLICE_GDS)=$(HANDOFF_SLICE)/tse_slice.gds \
  constraints/tse_slice_func.sdc=$(HANDOFF_SLICE)/constraints/tse_slice_func.sdc \
  constraints/tse_slice_shift.sdc=$(HANDOFF_SLICE)/constraints/tse_slice_shift.sdc \
  rtl/tse_pkg.sv=$(HANDOFF_TOP)/rtl/tse_pkg.sv
HANDOFF_TOP_INPUTS = \
  $(HANDOFF_TOP_ODB)=$(HANDOFF_TOP)/tse_top.odb $(HANDOFF_TOP_GDS)=$(HANDOFF_TOP)/tse_top.gds \
  $(HANDOFF_SLICE_GDS)=$(HANDOFF_SLICE)/tse_slice.gds \
  $(foreach view,tse_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tse_slice_$(corner).lib), \
    $(HANDOFF_SLICE_VIEWS)/$(view)=$(HANDOFF_SLICE)/$(view)) \
  constraints/tse_top_func.sdc=$(HANDOFF_TOP)/constraints/tse_top_func.sdc \
  constraints/tse_top_shift.sdc=$(HANDOFF_TOP)/constraints/tse_top_shift.sdc \
  $(HANDOFF_TOP_PACKAGE)=$(HANDOFF_TOP)/rtl/tse_pkg.sv

# The manifest holds the sources (1) or the hand-off copies (2) against the
# records. A project file's source is its version at HANDOFF_COMMIT.
handoff_pick = $(if $(filter 2,$(2)),$(3),$(if $(filter constraints/% rtl/%,$(1)),$(HANDOFF_SOURCE)/$(1),$(HANDOFF_ROOT)/$(1)))
HANDOFF_TOP_PACKAGE_SOURCE = $(call handoff_pick,$(HANDOFF_TOP_PACKAGE),1)
HANDOFF_TOP_RTL = $(patsubst %/,%,$(dir $(HANDOFF_TOP_PACKAGE_SOURCE)))
handoff_inputs = $(foreach pair,$(HANDOFF_$(2)_INPUTS),--input $(1) \
  $(call handoff_key,$(word 1,$(subst =, ,$(pair)))) \
  $(call handoff_pick,$(call handoff_key,$(word 1,$(subst =, ,$(pair)))),$(3),$(word 2,$(subst =, ,$(pair)))))
handoff_manifest = python3 $(HANDOFF_SCRIPTS)/manifest.py --root $(HANDOFF_ROOT) --handoff $(HANDOFF_DIR) \
  --release $(HANDOFF_RELEASE) \
  --commit-file $(HANDOFF_SOURCE)/commit.txt --verdicts $(HANDOFF_VERDICTS) \
  --level tse_slice $(HANDOFF_SLICE_SIGNOFF) --level $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_SIGNOFF) \
  $(call handoff_inputs,tse_slice,SLICE,$(1)) $(call handoff_inputs,$(HANDOFF_TOP_RUN),TOP,$(1))

# WHOLE HAND-OFF
# Every run starts from an empty folder, so that the manifest lists nothing
# from an earlier database. The release is checked first because an empty
# one would name the folder of every release.
handoff_release_known = test -n "$(HANDOFF_TOP_VARIANT_$(HANDOFF_RELEASE))" || \
  { echo "handoff: HANDOFF_RELEASE must be 1.2, not '$(HANDOFF_RELEASE)'"; exit 1; }

handoff:
	@$(handoff_release_known)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SOURCE)
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-copy
	$(MAKE) --no-print-directory handoff-slice-lef
	$(MAKE) --no-print-directory handoff-gds
	$(MAKE) --no-print-directory handoff-top-views
	$(MAKE) --no-print-directory handoff-netlists
	$(MAKE) --no-print-directory handoff-grid
	$(MAKE) --no-print-directory handoff-notes
	$(MAKE) --no-print-directory handoff-manifest

# Verdicts and inputs before anything is copied
handoff-check:
	@$(handoff_release_known)
	rm -rf $(HANDOFF_SOURCE) && mkdir -p $(HANDOFF_SOURCE)
	git -C $(HANDOFF_ROOT) rev-parse --verify "$(HANDOFF_COMMIT)^{commit}" > $(HANDOFF_SOURCE)/commit.txt
	git -C $(HANDOFF_ROOT) archive $$(cat $(HANDOFF_SOURCE)/commit.txt) constraints rtl | tar -x -C $(HANDOFF_SOURCE)
	$(call handoff_manifest,1) --check

# COPIES
# Databases, layouts, the slice views that the top was built and signed off
# with, sign-off's parasitics, and the constraints as sign-off read them.
handoff_copy = cp $(1) $(2) && echo "$(2) $(1)" >> $(HANDOFF_COPIES)

handoff-copy:
	@test -f $(HANDOFF_SOURCE)/rtl/tse_pkg.sv || { echo "handoff-copy: run make handoff-check first"; exit 1; }
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_SLICE)/spef $(HANDOFF_SLICE)/constraints \
	  $(HANDOFF_TOP)/spef $(HANDOFF_TOP)/constraints $(HANDOFF_TOP)/rtl
	rm -f $(HANDOFF_COPIES)
	$(call handoff_copy,$(HANDOFF_SLICE_ODB),$(HANDOFF_SLICE)/tse_slice.odb)
	$(call handoff_copy,$(HANDOFF_SLICE_GDS),$(HANDOFF_SLICE)/tse_slice.gds)
	$(call handoff_copy,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP)/tse_top.odb)
	$(call handoff_copy,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP)/tse_top.gds)
	$(call handoff_copy,$(HANDOFF_SLICE_VIEWS)/tse_slice.lef,$(HANDOFF_SLICE)/tse_slice.lef)
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_copy,$(HANDOFF_SLICE_VIEWS)/tse_slice_$(corner).lib,$(HANDOFF_SLICE)/tse_slice_$(corner).lib) && \
	  $(call handoff_copy,$(HANDOFF_SLICE_SPEF_DIR)/$(call handoff_spef,$(corner)),$(HANDOFF_SLICE)/spef/tse_slice_$(call handoff_spef,$(corner))) && \
	  $(call handoff_copy,$(HANDOFF_TOP_SPEF_DIR)/$(call handoff_spef,$(corner)),$(HANDOFF_TOP)/spef/tse_top_$(call handoff_spef,$(corner))) && ) true
	cp $(HANDOFF_SOURCE)/constraints/tse_slice.sdc $(HANDOFF_SOURCE)/constraints/tse_slice_func.sdc \
	  $(HANDOFF_SOURCE)/constraints/tse_slice_shift.sdc $(HANDOFF_SLICE)/constraints/
	cp $(HANDOFF_SOURCE)/constraints/tse_top.sdc $(HANDOFF_SOURCE)/constraints/tse_top_func.sdc \
	  $(HANDOFF_SOURCE)/constraints/tse_top_shift.sdc $(HANDOFF_TOP)/constraints/
	cp $(HANDOFF_TOP_PACKAGE_SOURCE) $(HANDOFF_TOP)/rtl/tse_pkg.sv

# The slice LEF, obstructions aside, must be the one that the hand-off's
# slice database gives. Its Liberty views are held to the top's sign-off
# record alone.
handoff_lef_pins = awk '/^  OBS/ { skip = 1 } !skip { print } skip && /^  END/ { skip = 0 }' $(1) > $(2)

handoff-slice-lef:
	mkdir -p $(HANDOFF_TEST)/slice_lef $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_SLICE)/tse_slice.odb HANDOFF_LEF=$(HANDOFF_TEST)/slice_lef/tse_slice.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_lef.tcl > $(HANDOFF_LOGS)/slice_lef.log 2>&1
	$(call handoff_lef_pins,$(HANDOFF_TEST)/slice_lef/tse_slice.lef,$(HANDOFF_TEST)/slice_lef/written.pins)
	$(call handoff_lef_pins,$(HANDOFF_SLICE)/tse_slice.lef,$(HANDOFF_TEST)/slice_lef/handed.pins)
	grep -q "^  PIN " $(HANDOFF_TEST)/slice_lef/handed.pins
	diff -q $(HANDOFF_TEST)/slice_lef/written.pins $(HANDOFF_TEST)/slice_lef/handed.pins
	@echo "handoff-slice-lef: the slice LEF's size and pins match the slice database"

# TOP LEF AND GDS
# The LEF gives the die size that the GDS is held to.
HANDOFF_READBACK = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_readback.py --layers $(HANDOFF_LAYERS) \
  --top-lef $(HANDOFF_TOP)/tse_top.lef --slice-lef $(HANDOFF_SLICE)/tse_slice.lef $(addprefix --sram ,$(HANDOFF_SRAMS))

handoff-gds:
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_TOP)/tse_top.odb HANDOFF_LEF=$(HANDOFF_TOP)/tse_top.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_lef.tcl > $(HANDOFF_LOGS)/top_lef.log 2>&1
	grep -q "^END LIBRARY" $(HANDOFF_TOP)/tse_top.lef
	$(HANDOFF_READBACK) $(HANDOFF_TOP)/tse_top.gds > $(HANDOFF_LOGS)/gds_readback.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/gds_readback.log; exit $$status

# The check must fail on two copies of the top: one whose slice cell was
# emptied, and one whose slice cell holds only its outline on the kit's
# Metal1 to TopMetal1 drawing layers, as an abstract would.
handoff_spoiled_readback = if $(HANDOFF_READBACK) $(HANDOFF_TEST)/tse_top_$(1).gds > $(HANDOFF_TEST)/gds_readback_$(1).log 2>&1; then \
  echo "handoff-readback-bad: the readback passed the $(1) copy"; exit 1; fi; \
  grep "^FAIL" $(HANDOFF_TEST)/gds_readback_$(1).log; \
  grep -q "^FAIL slice/devices" $(HANDOFF_TEST)/gds_readback_$(1).log || \
  { echo "handoff-readback-bad: the $(1) copy failed for another reason"; exit 1; }

handoff-readback-bad:
	@test -f $(HANDOFF_TOP)/tse_top.gds -a -f $(HANDOFF_TOP)/tse_top.lef || \
	  { echo "handoff-readback-bad: no hand-off GDS or LEF, run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_TEST)
	printf '%s\n' 'import sys' 'import klayout.db as kdb' \
	  'layout = kdb.Layout()' 'layout.read(sys.argv[1])' \
	  'cell = layout.cell("tse_slice")' 'outline = cell.bbox()' 'cell.prune_subcells()' 'cell.clear()' \
	  'if sys.argv[3] == "abstract":' \
	  '    for number in (8, 10, 30, 50, 67, 126):' \
	  '        cell.shapes(layout.layer(number, 0)).insert(outline)' \
	  'layout.write(sys.argv[2])' > $(HANDOFF_TEST)/spoil.py
	$(PYTHON_EXE) $(HANDOFF_TEST)/spoil.py $(HANDOFF_TOP)/tse_top.gds $(HANDOFF_TEST)/tse_top_empty.gds empty
	@$(call handoff_spoiled_readback,empty)
	$(PYTHON_EXE) $(HANDOFF_TEST)/spoil.py $(HANDOFF_TOP)/tse_top.gds $(HANDOFF_TEST)/tse_top_abstract.gds abstract
	@$(call handoff_spoiled_readback,abstract)
	@echo "handoff-readback-bad: the readback failed on both copies as it must"

# TOP VIEWS
# The views are written from the sign-off constraints without
# set_driving_cell, because write_timing_model would count the driver into
# every arc. Each mode and corner has a session of its own.
HANDOFF_VIEW_SDC := $(HANDOFF_TOP)/liberty/constraints
handoff_view = TOP_ROOT=$(HANDOFF_TOP) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_top_libs,$(2))" \
  HANDOFF_ODB=$(HANDOFF_TOP)/tse_top.odb HANDOFF_SPEF=$(HANDOFF_TOP)/spef/tse_top_$(call handoff_spef,$(2)) \
  HANDOFF_SDC=$(HANDOFF_VIEW_SDC)/tse_top_$(1).sdc HANDOFF_OUT=$(HANDOFF_TOP)/liberty \
  HANDOFF_ANNOTATION=$(CHECKS_SCRIPTS)/annotation.tcl $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_abstract.tcl \
  > $(HANDOFF_LOGS)/top_views_$(1)_$(2).log 2>&1; status=$$?; \
  grep "^FAIL\|^top-abstract\|^Error" $(HANDOFF_LOGS)/top_views_$(1)_$(2).log; test $$status -eq 0

handoff-top-views:
	mkdir -p $(HANDOFF_VIEW_SDC) $(HANDOFF_LOGS)
	sed '/^ *set_driving_cell /d' $(HANDOFF_TOP)/constraints/tse_top.sdc > $(HANDOFF_VIEW_SDC)/tse_top.sdc
	test $$(( $$(wc -l < $(HANDOFF_TOP)/constraints/tse_top.sdc) - $$(wc -l < $(HANDOFF_VIEW_SDC)/tse_top.sdc) )) -ge 1
	! grep -n set_driving_cell $(HANDOFF_VIEW_SDC)/tse_top.sdc
	cp $(HANDOFF_TOP)/constraints/tse_top_func.sdc $(HANDOFF_TOP)/constraints/tse_top_shift.sdc $(HANDOFF_VIEW_SDC)/
	@$(call handoff_view,func,slow)
	@$(call handoff_view,func,typ)
	@$(call handoff_view,func,fast)
	@$(call handoff_view,shift,slow)
	@$(call handoff_view,shift,typ)
	@$(call handoff_view,shift,fast)

# NETLISTS
# Both levels with and without supply pins, as the netlists that sign-off
# wrote for its extraction, and the top with the slice as a module.
HANDOFF_YOSYS_LIBS = $(CHECK_KIT_LIB)/$(HANDOFF_CELLS_typ).lib \
  $(foreach sram,$(CHECK_SLICE_SRAMS),$(CHECK_SRAM_LIB)/$(sram)_$(HANDOFF_SRAM_typ).lib) \
  $(CHECK_KIT_LIB)/$(CHECK_TOP_SRAM)_$(HANDOFF_SRAM_typ).lib

handoff-netlists:
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=tse_slice HANDOFF_ODB=$(HANDOFF_SLICE)/tse_slice.odb HANDOFF_OUT=$(HANDOFF_SLICE) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlists.tcl > $(HANDOFF_LOGS)/netlists_slice.log 2>&1
	HANDOFF_LEVEL=tse_top HANDOFF_ODB=$(HANDOFF_TOP)/tse_top.odb HANDOFF_OUT=$(HANDOFF_TOP) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlists.tcl > $(HANDOFF_LOGS)/netlists_top.log 2>&1
	cmp $(HANDOFF_SLICE)/tse_slice.v $(HANDOFF_SLICE_SIGNOFF)/layout/final.v
	cmp $(HANDOFF_SLICE)/tse_slice.pg.v $(HANDOFF_SLICE_SIGNOFF)/layout/final.pg.v
	cmp $(HANDOFF_TOP)/tse_top.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	cmp $(HANDOFF_TOP)/tse_top.pg.v $(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v
	! grep -q "^module tse_slice\b" $(HANDOFF_TOP)/tse_top.v
	cat $(HANDOFF_TOP)/tse_top.v $(HANDOFF_SLICE)/tse_slice.v > $(HANDOFF_TOP)/tse_top_hier.v
	yosys -q -l $(HANDOFF_LOGS)/hierarchy.log -p "$(foreach lib,$(HANDOFF_YOSYS_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(HANDOFF_TOP)/tse_top_hier.v; hierarchy -check -top tse_top; \
	  select -assert-count 4 tse_top/t:tse_slice; select -assert-min 1000 tse_slice/t:*; \
	  $(foreach sram,$(CHECK_SLICE_SRAMS),select -assert-min 1 tse_slice/t:$(sram);) \
	  select -assert-count 2 tse_top/t:$(CHECK_TOP_SRAM); tee -o $(HANDOFF_LOGS)/hierarchy.txt stat -top tse_top"
	@echo "handoff-netlists: both levels match sign-off's netlists, and tse_top_hier.v resolves with kit cells and SRAMs alone"

# GRID
# grid_margin.py runs afresh on the two sign-off folders. The drop maps are
# the top's own, from sign-off's solver files.
handoff-grid:
	mkdir -p $(HANDOFF_GRID)/ir $(HANDOFF_LOGS)
	cd $(HANDOFF_ROOT) && test -n "$(GRID_SUPPLY)" && $(HANDOFF_PYTHON_DB) $(CHECKS_SCRIPTS)/grid_margin.py \
	  --tech-lef $(GRID_TECH_LEF) --supply $(GRID_SUPPLY) \
	  --level slice $(HANDOFF_SLICE_SIGNOFF) $(HANDOFF_SLICE_SIGNOFF)/layout/final.odb \
	  --level top $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_SIGNOFF)/layout/final.odb \
	  --excerpt $(HANDOFF_GRID)/grid_margin.txt > $(HANDOFF_LOGS)/grid_margin.log 2>&1; \
	  status=$$?; tail -1 $(HANDOFF_LOGS)/grid_margin.log; exit $$status
	for net in VDD VSS; do \
	  $(call handoff_copy,$(HANDOFF_SLICE_SIGNOFF)/ir/$$net.log,$(HANDOFF_GRID)/ir/tse_slice_$$net.log) && \
	  $(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/ir/$$net.log,$(HANDOFF_GRID)/ir/tse_top_$$net.log) || exit 1; \
	done
	python3 $(HANDOFF_SCRIPTS)/drop_map.py $(HANDOFF_TOP_SIGNOFF)/ir/VDD.voltage.csv --supply $(GRID_SUPPLY) \
	  --lef $(HANDOFF_TOP)/tse_top.lef --out $(HANDOFF_GRID)/tse_top_VDD_drop.png
	python3 $(HANDOFF_SCRIPTS)/drop_map.py $(HANDOFF_TOP_SIGNOFF)/ir/VSS.voltage.csv --supply 0 \
	  --lef $(HANDOFF_TOP)/tse_top.lef --out $(HANDOFF_GRID)/tse_top_VSS_drop.png

# NOTES
# Tables for the integration notes, from the hand-off's own databases and
# views: pins and taps, scan chains, and clock insertion.
handoff-notes:
	mkdir -p $(HANDOFF_NOTES) $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON_DB) $(HANDOFF_SCRIPTS)/pins.py $(HANDOFF_TOP)/tse_top.odb --ir $(HANDOFF_TOP_SIGNOFF)/ir \
	  --tech-lef $(GRID_TECH_LEF) --supply $(GRID_SUPPLY) --out $(HANDOFF_NOTES) \
	  --label "$(call handoff_key,$(HANDOFF_TOP_ODB)) and $(call handoff_key,$(HANDOFF_TOP_SIGNOFF))/ir" \
	  > $(HANDOFF_LOGS)/pins.log 2>&1; \
	  status=$$?; grep -v "^\[" $(HANDOFF_LOGS)/pins.log; exit $$status
	@test -d $(HANDOFF_TOP_RTL) || { echo "handoff-notes: no $(HANDOFF_TOP_RTL), run make handoff-check first"; exit 1; }
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON_DB) scripts/scan_chains.py $(HANDOFF_TOP)/tse_top.odb \
	  --slice $(HANDOFF_SLICE)/tse_slice.odb --package $(HANDOFF_TOP)/rtl/tse_pkg.sv --rtl $(HANDOFF_TOP_RTL) \
	  --json $(HANDOFF_NOTES)/chains.json > $(HANDOFF_LOGS)/chains.log 2>&1; \
	  status=$$?; grep "^FAIL\|failed\|passed" $(HANDOFF_LOGS)/chains.log; exit $$status
	python3 $(HANDOFF_SCRIPTS)/chains.py $(HANDOFF_NOTES)/chains.json --pins $(HANDOFF_NOTES)/pins.csv \
	  --out $(HANDOFF_NOTES)/chains.rst
	python3 $(HANDOFF_SCRIPTS)/clocks.py \
	  $(foreach corner,$(HANDOFF_CORNERS),--view "func $(corner)" $(HANDOFF_TOP)/liberty/tse_top_func_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),--view "$(corner)" $(HANDOFF_SLICE)/tse_slice_$(corner).lib) \
	  --out $(HANDOFF_NOTES)/clocks.rst

# MANIFEST
handoff-manifest:
	$(call handoff_manifest,2) --copies $(HANDOFF_COPIES) \
	  --area slice tse_slice --area top $(HANDOFF_TOP_RUN) --area grid tse_slice,$(HANDOFF_TOP_RUN) \
	  --area notes tse_slice,$(HANDOFF_TOP_RUN) --area logs tse_slice,$(HANDOFF_TOP_RUN)
