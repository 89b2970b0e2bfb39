# TOP LEVEL
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(TOP_ROOT)/build/top
# Runs repeat exactly only at a fixed thread count: the rebuilt top (build/top7)
# ran at 8.
TOP_CORES ?= 8
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tse_top/base
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
# The flow's Makefile leaves some results (a step's .sdc) as side files of
# the step that writes its .odb, so under make -j it stopped with "No rule
# to make target 2_1_floorplan.sdc" (make signoff, which builds the top
# beside the slice's sign-off). It runs one job at a time; NUM_CORES sets
# its threads.
TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)
TOP_SLICE_VIEWS := $(addprefix $(TOP_ROOT)/build/slice/abstract/,tse_slice.lef \
  tse_slice_slow.lib tse_slice_typ.lib tse_slice_fast.lib)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-eco top-eco2 top-eco2-route top-eco3 top-eco3-route top-names top-place-report top-picture top-picture-units \
  top-slice-views top-clean-layout top-clean

# SRAM views with a usable output load limit (see config.mk)
TOP_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAM_VIEWS := $(addprefix $(TOP_WORK)/views/$(TOP_SRAM)_,\
  slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)

$(TOP_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# The top is synthesised around a port-only copy of the slice.
$(TOP_WORK)/tse_slice_ports.sv: $(TOP_ROOT)/rtl/tse_slice.sv $(TOP_ROOT)/flow/top/slice_ports.py
	mkdir -p $(TOP_WORK)
	python3 $(TOP_ROOT)/flow/top/slice_ports.py $< $@

top-synth: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) synth

# The floorplan is built around the slice abstract, so it must exist first.
# The slice master is copied into the top's first database, so an abstract
# whose content changed restarts the top from that database.
top-slice-views:
	@for view in $(TOP_SLICE_VIEWS); do \
	  test -f $$view || { echo "$$view is missing: run make slice-abstract first"; exit 1; }; \
	done
	@mkdir -p $(TOP_WORK)
	@sha256sum $(firstword $(TOP_SLICE_VIEWS)) | cut -d' ' -f1 > $(TOP_WORK)/slice_lef.new
	@if ! cmp -s $(TOP_WORK)/slice_lef.new $(TOP_WORK)/slice_lef.sha256; then \
	  echo "top-slice-views: new slice abstract, the top restarts from 1_synth.odb"; \
	  rm -f $(TOP_RESULTS)/1_synth.odb; mv $(TOP_WORK)/slice_lef.new $(TOP_WORK)/slice_lef.sha256; \
	else rm -f $(TOP_WORK)/slice_lef.new; fi

top-floorplan: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) floorplan

top-place: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) place

top-cts: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) cts

top-route: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) route

# Fill, final report with extracted parasitics, and GDS with the slices merged
top-finish: top-slice-views $(TOP_WORK)/tse_slice_ports.sv $(TOP_SRAM_VIEWS)
	$(TOP_ORFS) finish

# ECO stage on the routed top, in a flow variant of its own. It repairs on
# the extraction that sign-off makes of the routed top.
# TOP_ECO_REROUTE_NETS may name clock nets that the round routes afresh without
# their non-default rule (flow/top/eco.tcl).
TOP_ECO_REROUTE_NETS ?=
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tse_top/eco
TOP_ECO_SIGNOFF := $(TOP_WORK)/eco-signoff
# The slack run is for its extraction: its verdict is what the round repairs,
# so only a missing SPEF stops the target. It reads the top in build/ named
# by TOP_WORK's last folder (build/top unless TOP_WORK is set).
top_eco_spef = cd $(TOP_ROOT) && { signoff run signoff/tse_top.toml -D work=$(notdir $(TOP_WORK)) -D variant=$(1) --only slack \
	  -j 8 --out $(2) || true; } && test -s $(2)/parasitics/slow_1p08V_125C.spef \
	  && test -s $(2)/parasitics/fast_1p32V_m40C.spef

top-eco: top-finish
	$(call top_eco_spef,base,$(TOP_ECO_SIGNOFF))
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_routed.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl \
	  TOP_ECO_SPEF_DIR=$(TOP_ECO_SIGNOFF)/parasitics TOP_ECO_REROUTE_NETS="$(TOP_ECO_REROUTE_NETS)" \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Second ECO round, on the first round's database and sign-off's extraction
# of it.
TOP_ECO2_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tse_top/eco2
TOP_ECO2_SIGNOFF := $(TOP_WORK)/eco2-signoff
top-eco2: top-eco
	$(call top_eco_spef,eco,$(TOP_ECO2_SIGNOFF))
	$(MAKE) --no-print-directory top-eco2-route

top-eco2-route:
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_0_routed.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl \
	  TOP_ECO_SPEF_DIR=$(TOP_ECO2_SIGNOFF)/parasitics TOP_ECO_ROUND=2 \
	  TOP_ECO_REROUTE_NETS="$(TOP_ECO_REROUTE_NETS)" RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

# Third ECO round, on the second round's database and sign-off's extraction
# of it, with the second round's steps.
TOP_ECO3_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tse_top/eco3
TOP_ECO3_SIGNOFF := $(TOP_WORK)/eco3-signoff
top-eco3: top-eco2
	$(call top_eco_spef,eco2,$(TOP_ECO3_SIGNOFF))
	$(MAKE) --no-print-directory top-eco3-route

top-eco3-route:
	mkdir -p $(TOP_ECO3_RESULTS)
	cp $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO3_RESULTS)/6_0_routed.odb
	cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO3_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl \
	  TOP_ECO_SPEF_DIR=$(TOP_ECO3_SIGNOFF)/parasitics TOP_ECO_ROUND=3 \
	  TOP_ECO_REROUTE_NETS="$(TOP_ECO_REROUTE_NETS)" RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

# A routed top made before the fanout guard named its buffers apart from
# their nets (flow/top/names.tcl, runs/14): the same database with those
# names changed, in the variant TOP_NAMES_FROM with an n appended.
TOP_NAMES_FROM ?= eco2
TOP_NAMES_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tse_top/$(TOP_NAMES_FROM)n
top-names:
	mkdir -p $(TOP_NAMES_RESULTS)
	cp $(TOP_WORK)/results/ihp-sg13g2/tse_top/$(TOP_NAMES_FROM)/6_final.odb $(TOP_NAMES_RESULTS)/6_0_routed.odb
	cp $(TOP_WORK)/results/ihp-sg13g2/tse_top/$(TOP_NAMES_FROM)/6_1_fill.sdc $(TOP_NAMES_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_NAMES_FROM)n run RUN_SCRIPT=$(TOP_ROOT)/flow/top/names.tcl \
	  RUN_LOG_NAME_STEM=6_0_names
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_NAMES_FROM)n do-6_report do-gds

# Slow-corner timing and a picture of the placed top
top-place-report: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_place.tcl \
	  RUN_LOG_NAME_STEM=top_place_report run

top-picture: top-place
	TOP_ODB=$(TOP_PLACED_ODB) TOP_PICTURE=$(TOP_WORK)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(TOP_ROOT)/flow/top/picture.tcl

# The closing round's database with routing hidden and the spine's units in
# colours, a legend strip below (flow/top/picture_units.tcl). The legend's
# colours were read from pixels of such a picture of build/top7's placement,
# group by group (OpenROAD's highlight groups 0 to 7, in that order).
TOP_UNITS_ODB ?= $(TOP_WORK)/results/ihp-sg13g2/tse_top/$(TOP_FINAL_VARIANT)/6_final.odb
TOP_UNITS_LEGEND := u_search_ctrl:\#51f708 u_apb_regs:\#f7f709 u_sum_builder:\#5df7a2 u_cap_pipe:\#f952ad \
  u_l1_scan:\#f26010 u_rec_hasher:\#4c9e0a u_merger:\#b07848 u_sb_lo/hi:\#2020a0
top-picture-units:
	TOP_ODB=$(TOP_UNITS_ODB) TOP_PICTURE=$(TOP_WORK)/units_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -gui -exit -no_splash $(TOP_ROOT)/flow/top/picture_units.tcl
	convert $(TOP_WORK)/units_full.png -resize 900x $(TOP_WORK)/units_small.png
	bash $(TOP_ROOT)/flow/top/picture_legend.sh $(TOP_WORK)/units_legend.png $(TOP_UNITS_LEGEND)
	convert $(TOP_WORK)/units_small.png $(TOP_WORK)/units_legend.png -append -colors 64 PNG8:$(TOP_WORK)/tse_top_units.png
	@echo "top-picture-units: $(TOP_WORK)/tse_top_units.png"

# Settings in config.mk are no make dependency: after changing one, clear
# the layout stages and run them again.
top-clean-layout:
	$(TOP_ORFS) clean_floorplan clean_place clean_cts

top-clean:
	rm -rf $(TOP_WORK)
