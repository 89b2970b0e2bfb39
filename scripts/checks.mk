# POST-LAYOUT CHECKS
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts

CHECK_SLICE_RESULTS ?= $(CHECKS_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/base
CHECK_TOP_RESULTS ?= $(CHECKS_ROOT)/build/top/results/ihp-sg13g2/tse_top/base
CHECK_SLICE_VIEWS ?= $(CHECKS_ROOT)/build/slice/abstract
CHECK_SLICE_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/tse_slice
CHECK_TOP_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/tse_top

.PHONY: clock-tree clock-tree-slice clock-tree-top clock-tree-bad
.PHONY: flat-timing flat-timing-bad
.PHONY: grid-margin grid-margin-slice grid-margin-bad grid-margin-joint-bad

# LIBERTY
# Kit cells and SRAMs at each corner, and the slice's abstract for the top.
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_SLICE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_TOP_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
CHECK_CELLS_slow := sg13g2_stdcell_slow_1p08V_125C
CHECK_CELLS_fast := sg13g2_stdcell_fast_1p32V_m40C
CHECK_SRAM_slow := slow_1p08V_125C
CHECK_SRAM_fast := fast_1p32V_m55C

check_cells = $(CHECK_KIT_LIB)/$(CHECK_CELLS_$(1)).lib
check_slice_srams = $(foreach m,$(CHECK_SLICE_SRAMS),$(CHECK_SRAM_LIB)/$(m)_$(CHECK_SRAM_$(1)).lib)
check_top_sram = $(CHECK_KIT_LIB)/$(CHECK_TOP_SRAM)_$(CHECK_SRAM_$(1)).lib
check_slice_libs = $(call check_cells,$(1)) $(call check_slice_srams,$(1))
check_top_libs = $(call check_cells,$(1)) $(call check_top_sram,$(1)) $(CHECK_SLICE_VIEWS)/tse_slice_$(1).lib
check_flat_libs = $(call check_cells,$(1)) $(call check_slice_srams,$(1)) $(call check_top_sram,$(1))

# DATABASES AND PARASITICS
# The latest routed or clocked database of a level. Extracted parasitics
# belong only to the final one: signoff's for the corner, else the flow's.
CHECK_SLICE_ECO_RESULTS ?= $(patsubst %/6_final.odb,%,$(firstword $(wildcard $(addprefix $(CHECKS_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/,eco3/6_final.odb eco2/6_final.odb eco/6_final.odb))))
CHECK_SLICE_ODB ?= $(firstword $(wildcard $(CHECK_SLICE_ECO_RESULTS)/6_final.odb \
  $(addprefix $(CHECK_SLICE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CHECK_TOP_ODB ?= $(firstword $(wildcard $(addprefix $(dir $(CHECK_TOP_RESULTS)),eco2/6_final.odb eco/6_final.odb) \
  $(addprefix $(CHECK_TOP_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
# signoff names its SPEF after the corner's cell library.
check_spef = $(if $(filter %/6_final.odb,$(1)),$(firstword $(wildcard $(2)/parasitics/$(CHECK_CELLS_$(3):sg13g2_stdcell_%=%).spef) $(wildcard $(dir $(1))6_final.spef)))

# CLOCK TREE
CLOCK_WORK := $(CHECKS_WORK)/clock_tree

# One session for each level and corner. The slice is measured from an
# undriven clock port, as its timing views are, and the top reads the
# slice's report of the same corner.
clock_step = cd $(CHECKS_ROOT) && CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) \
  CLOCK_LIBS="$(call check_$(1)_libs,$(2))" CLOCK_ODB=$(CHECK_$(3)_ODB) \
  CLOCK_SPEF="$(call check_spef,$(CHECK_$(3)_ODB),$(CHECK_$(3)_SIGNOFF),$(2))" \
  CLOCK_SDC=constraints/tse_$(1)_func.sdc CLOCK_REPORT=$(CLOCK_WORK)/$(1)_$(2).rpt \
  CLOCK_SLICE_REPORT=$(CLOCK_WORK)/slice_$(2).rpt $(if $(filter slice,$(1)),SLICE_IDEAL_CLOCK_PORT=1) \
  openroad -exit -no_splash -threads 4 $(CHECKS_SCRIPTS)/clock_tree.tcl > $(CLOCK_WORK)/$(1)_$(2).log 2>&1; \
  status=$$?; sed -n '/^clock tree of/,$$p' $(CLOCK_WORK)/$(1)_$(2).log; \
  test $$status -eq 0 || { echo "clock-tree: see $(CLOCK_WORK)/$(1)_$(2).log"; exit 1; }

clock-tree-slice:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "clock-tree: no clocked slice database"; exit 1; }
	@mkdir -p $(CLOCK_WORK)
	@$(call clock_step,slice,slow,SLICE)
	@$(call clock_step,slice,fast,SLICE)

clock-tree-top: clock-tree-slice
	@test -n "$(CHECK_TOP_ODB)" || { echo "clock-tree: no clocked top database"; exit 1; }
	@$(call clock_step,top,slow,TOP)
	@$(call clock_step,top,fast,TOP)

clock-tree: clock-tree-slice clock-tree-top

# The check must fail on a slice whose SRAM clock pins were cut off the tree.
CLOCK_BAD := $(CHECKS_WORK)/clock_tree_bad
clock-tree-bad:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "clock-tree-bad: no clocked slice database"; exit 1; }
	mkdir -p $(CLOCK_BAD)
	printf '%s\n' 'import odb, sys' \
	  'db = odb.dbDatabase.create()' \
	  'odb.read_db(db, sys.argv[1])' \
	  'cut = [t for i in db.getChip().getBlock().getInsts() if i.getMaster().isBlock() for t in i.getITerms() if t.getMTerm().getName() == "A_CLK"]' \
	  '[t.disconnect() for t in cut]' \
	  'print(f"{len(cut)} SRAM clock pins cut")' \
	  'odb.write_db(db, sys.argv[2])' > $(CLOCK_BAD)/spoil.py
	openroad -python -exit -no_splash $(CLOCK_BAD)/spoil.py $(CHECK_SLICE_ODB) $(CLOCK_BAD)/slice_bad.odb
	cd $(CHECKS_ROOT) && if CLOCK_LEVEL=slice CLOCK_CORNER=slow CLOCK_LIBS="$(call check_slice_libs,slow)" \
	  CLOCK_ODB=$(CLOCK_BAD)/slice_bad.odb CLOCK_SPEF= CLOCK_SDC=constraints/tse_slice_func.sdc \
	  CLOCK_REPORT=$(CLOCK_BAD)/slice_slow.rpt SLICE_IDEAL_CLOCK_PORT=1 \
	  openroad -exit -no_splash -threads 4 $(CHECKS_SCRIPTS)/clock_tree.tcl > $(CLOCK_BAD)/slice_slow.log 2>&1; then \
	  echo "clock-tree-bad: the check passed a tree without SRAM clock pins"; exit 1; fi
	grep "^FAIL" $(CLOCK_BAD)/slice_slow.rpt
	@grep -q "^FAIL no srams clock pins" $(CLOCK_BAD)/slice_slow.rpt || { echo "clock-tree-bad: failed for another reason"; exit 1; }
	@echo "clock-tree-bad: the check failed as it must"

# FLAT TIMING
# Each level's final netlist and extracted parasitics, from its signoff
# folder. The flow's 6_final.v leaves out antenna diodes that its
# 6_final.spef names, so that pair fails the annotation check.
FLAT_WORK := $(CHECKS_WORK)/flat_timing
FLAT_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(CHECK_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(CHECK_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_SLICE_SPEF_slow ?= $(CHECK_SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_SLICE_SPEF_fast ?= $(CHECK_SLICE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# One session for each level and corner. The flat one comes last and prints
# the comparison with the two levels alone.
flat_run = cd $(CHECKS_ROOT) && FLAT_VIEW=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_LIBS="$(if $(filter slice,$(1)),$(call check_slice_libs,$(2)),$(if $(filter top,$(1)),$(call check_top_libs,$(2)),$(call check_flat_libs,$(2))))" \
  FLAT_TOP_NETLIST=$(4) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
  FLAT_TOP_SDC=constraints/tse_top_func.sdc FLAT_SLICE_SDC=constraints/tse_slice_func.sdc \
  sta -exit $(CHECKS_SCRIPTS)/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

flat_step = $(call flat_run,$(1),$(2),$(FLAT_WORK),$(FLAT_TOP_NETLIST)); status=$$?; \
  sed -n '/^slack\|^worst slack\|^  \(setup\|hold\) \|^FAIL\|^flat-timing/p' $(FLAT_WORK)/$(1)_$(2).log; \
  test $$status -eq 0 || { echo "flat-timing: see $(FLAT_WORK)/$(1)_$(2).log"; exit 1; }

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@$(call flat_step,slice,slow)
	@$(call flat_step,top,slow)
	@$(call flat_step,flat,slow)
	@$(call flat_step,slice,fast)
	@$(call flat_step,top,fast)
	@$(call flat_step,flat,fast)

# The check must fail on a top netlist in which one slice instance names a
# module that no netlist defines.
FLAT_BAD := $(CHECKS_WORK)/flat_timing_bad
flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	sed 's/^\( *\)tse_slice u_slice2 (/\1tse_slice_lost u_slice2 (/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/top_unlinked.v
	grep -q "tse_slice_lost u_slice2" $(FLAT_BAD)/top_unlinked.v
	if $(call flat_run,flat,slow,$(FLAT_BAD),$(FLAT_BAD)/top_unlinked.v); then \
	  echo "flat-timing-bad: the check passed a netlist with an unlinked slice"; exit 1; fi
	grep "^FAIL" $(FLAT_BAD)/flat_slow.log
	@grep -q "u_slice2 (tse_slice_lost)" $(FLAT_BAD)/flat_slow.log || { echo "flat-timing-bad: failed for another reason"; exit 1; }
	@echo "flat-timing-bad: the check failed as it must"

# GRID MARGIN
# signoff's power and ir checks leave the solver's files in each level's
# folder. The power corner is the typical one.
GRID_SLICE_OUT ?= $(CHECK_SLICE_SIGNOFF)
GRID_TOP_OUT ?= $(CHECK_TOP_SIGNOFF)
GRID_SLICE_ODB ?= $(GRID_SLICE_OUT)/layout/final.odb
GRID_TOP_ODB ?= $(GRID_TOP_OUT)/layout/final.odb
GRID_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
GRID_TYPICAL_LIB := $(CHECK_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
GRID_SUPPLY = $(shell sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' $(GRID_TYPICAL_LIB) | head -1)
grid_run = cd $(CHECKS_ROOT) && test -n "$(GRID_SUPPLY)" && \
  openroad -python -exit -no_splash $(CHECKS_SCRIPTS)/grid_margin.py --tech-lef $(GRID_TECH_LEF) \
  --supply $(GRID_SUPPLY) $(1) --excerpt $(2)

grid-margin:
	$(call grid_run,--level slice $(GRID_SLICE_OUT) $(GRID_SLICE_ODB) --level top $(GRID_TOP_OUT) $(GRID_TOP_ODB),$(CHECKS_WORK)/grid_margin.txt)

# The slice's share alone, while the top has no grid analysis yet
grid-margin-slice:
	$(call grid_run,--level slice $(GRID_SLICE_OUT) $(GRID_SLICE_ODB),$(CHECKS_WORK)/grid_margin_slice.txt)

# The check must fail on a current file in which the first wire segment (a
# Metal1 rail or pin) carries 1 mA, nearly three times its limit.
GRID_BAD := $(CHECKS_WORK)/grid_margin_bad
grid-margin-bad:
	rm -rf $(GRID_BAD) && mkdir -p $(GRID_BAD)/ir $(GRID_BAD)/power
	cp $(GRID_SLICE_OUT)/report.json $(GRID_BAD)/
	cp $(GRID_SLICE_OUT)/ir/*.csv $(GRID_BAD)/ir/
	cp $(GRID_SLICE_OUT)/power/instances.tsv $(GRID_BAD)/power/
	awk -F, 'BEGIN { OFS = "," } NR == 1 || $$1 != $$4 || done { print; next } { $$7 = "1.0e-03"; done = 1; print }' \
	  $(GRID_SLICE_OUT)/ir/VDD.current.csv > $(GRID_BAD)/ir/VDD.current.csv
	@! cmp -s $(GRID_SLICE_OUT)/ir/VDD.current.csv $(GRID_BAD)/ir/VDD.current.csv
	if $(call grid_run,--level slice $(GRID_BAD) $(GRID_SLICE_ODB),$(GRID_BAD)/grid_margin.txt) > $(GRID_BAD)/grid_margin.log 2>&1; then \
	  echo "grid-margin-bad: the check passed an inflated current file"; exit 1; fi
	grep "^FAIL" $(GRID_BAD)/grid_margin.txt
	@grep -q "of the DC limit" $(GRID_BAD)/grid_margin.txt || { echo "grid-margin-bad: failed for another reason"; exit 1; }
	@echo "grid-margin-bad: the check failed as it must"

# A joint from a rail to a cell's finger (the first short upright Metal1
# resistor with one end on a rail's line) is given 0.2 mA. At 1.25 x that is 57 % on the 0.44 um rail and
# 96 % on a 0.26 um finger, so the check must pass while the cell draws its
# sign-off power and fail once every cell draws 1 W.
GRID_JOINT := $(CHECKS_WORK)/grid_margin_joint
grid-margin-joint-bad:
	rm -rf $(GRID_JOINT) && mkdir -p $(GRID_JOINT)/ir $(GRID_JOINT)/power
	cp $(GRID_SLICE_OUT)/report.json $(GRID_JOINT)/
	cp $(GRID_SLICE_OUT)/ir/*.csv $(GRID_JOINT)/ir/
	cp $(GRID_SLICE_OUT)/power/instances.tsv $(GRID_JOINT)/power/
	awk -F, 'BEGIN { OFS = "," } NR == FNR { if ($$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6) rail[$$3] = 1; next } \
	  FNR == 1 || done || $$1 != "Metal1" || $$4 != "Metal1" { print; next } \
	  { dx = $$5 - $$2; dy = $$6 - $$3; if (dx * dx < 0.01 && dy * dy > 0.09 && (($$3 in rail) != ($$6 in rail))) { $$7 = "2.0e-04"; done = 1 }; print }' \
	  $(GRID_SLICE_OUT)/ir/VDD.current.csv $(GRID_SLICE_OUT)/ir/VDD.current.csv > $(GRID_JOINT)/ir/VDD.current.csv
	@! cmp -s $(GRID_SLICE_OUT)/ir/VDD.current.csv $(GRID_JOINT)/ir/VDD.current.csv
	$(call grid_run,--level slice $(GRID_JOINT) $(GRID_SLICE_ODB),$(GRID_JOINT)/grid_margin_own.txt) > $(GRID_JOINT)/own.log 2>&1 || \
	  { grep "^FAIL" $(GRID_JOINT)/grid_margin_own.txt; echo "grid-margin-joint-bad: the joint failed at the cell's own power"; exit 1; }
	awk -F '\t' 'BEGIN { OFS = "\t" } NR > 1 { $$6 = "1.0" } { print }' \
	  $(GRID_SLICE_OUT)/power/instances.tsv > $(GRID_JOINT)/power/instances.tsv
	if $(call grid_run,--level slice $(GRID_JOINT) $(GRID_SLICE_ODB),$(GRID_JOINT)/grid_margin.txt) > $(GRID_JOINT)/grid_margin.log 2>&1; then \
	  echo "grid-margin-joint-bad: the check passed a finger at 1 W a cell"; exit 1; fi
	grep "^FAIL" $(GRID_JOINT)/grid_margin.txt
	@grep -q "slice VDD Metal1: .* of the DC limit" $(GRID_JOINT)/grid_margin.txt || { echo "grid-margin-joint-bad: failed for another reason"; exit 1; }
	@echo "grid-margin-joint-bad: the check failed as it must"
