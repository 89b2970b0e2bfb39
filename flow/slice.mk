TSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SLICE_WORK = $(TSE_ROOT)/build/slice
SLICE_VARIANT ?= base
SLICE_CORES ?= 8
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/tse_slice/$(SLICE_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/ihp-sg13g2/tse_slice/$(SLICE_VARIANT)
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

# The flow's Makefile leaves some results (a step's .sdc) as side files of
# the step that writes its .odb, so under make -j it stopped with "No rule
# to make target 2_1_floorplan.sdc" (make signoff, which builds the top
# beside the slice's sign-off). It runs one job at a time; NUM_CORES sets
# its threads.
SLICE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TSE_ROOT)/flow/slice/config.mk TSE_ROOT=$(TSE_ROOT) \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(SLICE_CORES)

# ECO stage on the routed database, in a flow variant of its own
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/tse_slice/eco
SLICE_ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TSE_ROOT)/flow/slice/config.mk TSE_ROOT=$(TSE_ROOT) \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=eco NUM_CORES=$(SLICE_CORES)

# Later ECO rounds, each on sign-off's extraction of the round before
slice_round_results = $(SLICE_WORK)/results/ihp-sg13g2/tse_slice/$(1)
slice_round_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TSE_ROOT)/flow/slice/config.mk TSE_ROOT=$(TSE_ROOT) \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(SLICE_CORES)

# Latest database from the ECO back to placement
SLICE_LATEST = $(firstword $(wildcard $(foreach round,eco3 eco2 eco,$(call slice_round_results,$(round))/6_final.odb) \
  $(addprefix $(SLICE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish slice-eco slice-eco2 slice-eco3 slice-report slice-abstract
.PHONY: slice-check-floorplan slice-check-floorplan-bad slice-clean-layout slice-clean

# STAGES
slice-synth:
	$(SLICE_ORFS) synth
	@grep -E "Chip area|cells$$" $(SLICE_REPORTS)/synth_stat.txt | head -4

slice-floorplan:
	$(SLICE_ORFS) floorplan

slice-place:
	$(SLICE_ORFS) place
	$(MAKE) --no-print-directory -f $(TSE_ROOT)/flow/slice.mk slice-report

slice-cts:
	$(SLICE_ORFS) cts

slice-route:
	$(SLICE_ORFS) route

# Fill, final report with extracted parasitics, and GDS
slice-finish:
	$(SLICE_ORFS) finish

# Scan port buffers, capacitance and hold repair on the routed slice, then
# the final report and GDS of the ECO variant
slice-eco: slice-finish
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_0_routed.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_0_routed.sdc
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(TSE_ROOT)/flow/slice/eco.tcl \
	  SLICE_BASE_SPEF=$(SLICE_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_ECO_ORFS) do-6_report do-gds

# A later round repairs on the extraction that sign-off makes of the round
# before, which has the rerouted nets' wires and sign-off's capacitance
# scaling at each corner. Its repair works on estimates for the nets that it
# reroutes, and the second round has left a few hundred picoseconds of setup
# on such nets, which the third round takes back on a handful of nets.
# The slack run is for its extraction: its verdict is what the round repairs,
# so only a missing SPEF stops the target.
define slice_round
cd $(TSE_ROOT) && { signoff run signoff/tse_slice.toml -D variant=$(1) --only slack \
  -j 8 --out $(SLICE_WORK)/$(1)-signoff || true; } \
  && test -s $(SLICE_WORK)/$(1)-signoff/parasitics/slow_1p08V_125C.spef \
  && test -s $(SLICE_WORK)/$(1)-signoff/parasitics/fast_1p32V_m40C.spef
mkdir -p $(call slice_round_results,$(2))
cp $(call slice_round_results,$(1))/6_final.odb $(call slice_round_results,$(2))/6_0_routed.odb
cp $(call slice_round_results,$(1))/6_1_fill.sdc $(call slice_round_results,$(2))/6_0_routed.sdc
$(call slice_round_orfs,$(2)) run RUN_SCRIPT=$(TSE_ROOT)/flow/slice/eco.tcl \
  SLICE_ECO_SPEF_DIR=$(SLICE_WORK)/$(1)-signoff/parasitics RUN_LOG_NAME_STEM=6_0_eco
$(call slice_round_orfs,$(2)) do-6_report do-gds
endef

slice-eco2: slice-eco
	$(call slice_round,eco,eco2)

slice-eco3: slice-eco2
	$(call slice_round,eco2,eco3)

# Placed timing at the slow corner, and a picture of the layout
slice-report:
	@test -n "$(SLICE_LATEST)" || { echo "slice-report: no placed database yet"; exit 1; }
	$(SLICE_ORFS) run RUN_SCRIPT=$(TSE_ROOT)/flow/slice/report.tcl \
	  SLICE_ODB=$(SLICE_LATEST) SLICE_OUT=$(SLICE_WORK)
	SLICE_ODB=$(SLICE_LATEST) SLICE_OUT=$(SLICE_WORK) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash $(TSE_ROOT)/flow/slice/image.tcl

# ABSTRACT
# One session for each corner: with several loaded, the fast view would get
# the slow clock-to-output.
slice-abstract:
	@test -n "$(SLICE_LATEST)" || { echo "slice-abstract: no placed database yet"; exit 1; }
	mkdir -p $(SLICE_WORK)/abstract
	for corner in slow typ fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(TSE_ROOT)/flow/slice/abstract.tcl \
	    SLICE_ODB=$(SLICE_LATEST) SLICE_CORNER=$$corner SLICE_OUT=$(SLICE_WORK)/abstract \
	    SLICE_IDEAL_CLOCK_PORT=1 || exit 1; \
	done

# FLOORPLAN CHECK
slice-check-floorplan:
	@test -f $(SLICE_PLACED_ODB) || { echo "slice-check-floorplan: no 3_place.odb"; exit 1; }
	cd $(TSE_ROOT) && openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --config flow/slice/config.mk --package rtl/tse_pkg.sv $(SLICE_PLACED_ODB)

# The check must fail on a slice whose bitmap SRAM was moved off the north
# edge and turned. The spoiled copy is made fresh on every run.
SLICE_BAD = $(SLICE_WORK)/check_bad
slice-check-floorplan-bad:
	@test -f $(SLICE_PLACED_ODB) || { echo "slice-check-floorplan-bad: no 3_place.odb"; exit 1; }
	mkdir -p $(SLICE_BAD)
	printf '%s\n' 'import odb, sys' \
	  'db = odb.dbDatabase.create()' \
	  'odb.read_db(db, sys.argv[1])' \
	  'inst = [i for i in db.getChip().getBlock().getInsts() if i.getName().endswith("u_bm_hi.u_macro")][0]' \
	  'inst.setPlacementStatus("PLACED")' \
	  'inst.setOrient("R90")' \
	  'inst.setLocation(inst.getLocation()[0] - 200000, inst.getLocation()[1] - 150000)' \
	  'odb.write_db(db, sys.argv[2])' > $(SLICE_BAD)/spoil.py
	openroad -python -exit -no_splash $(SLICE_BAD)/spoil.py \
	  $(SLICE_PLACED_ODB) $(SLICE_BAD)/3_place_bad.odb
	cd $(TSE_ROOT) && if openroad -python -exit -no_splash scripts/check_floorplan.py \
	  --config flow/slice/config.mk --package rtl/tse_pkg.sv $(SLICE_BAD)/3_place_bad.odb; then \
	  echo "slice-check-floorplan-bad: the check passed a spoiled floorplan"; exit 1; \
	else echo "slice-check-floorplan-bad: the check failed as it must"; fi

# Settings in config.mk are no make dependency: after changing one, clear
# the layout stages and run them again.
slice-clean-layout:
	$(SLICE_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -rf $(foreach round,eco eco2 eco3,$(call slice_round_results,$(round)) $(SLICE_WORK)/$(round)-signoff)

slice-clean:
	rm -rf $(SLICE_WORK)
