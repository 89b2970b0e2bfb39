# RELEASE 1.1 ECO
# The patched copy of the sources, its synthesis with the 1.0 settings, the
# ECO stage on the 1.0 routed top and its sign-off. The 1.0 sources and
# scripts are read, never changed.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_WORK := $(ECO_ROOT)/build/eco1
ECO_SOURCE := $(ECO_WORK)/src
ECO_PATCH := $(ECO_ROOT)/eco/release-1.1.patch
ECO_SYNTH_WORK := $(ECO_WORK)/synth
ECO_SYNTH_V ?= $(ECO_SYNTH_WORK)/results/ihp-sg13g2/tse_top/base/1_2_yosys.v
ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_ROOT)/eco/top/config.mk WORK_HOME=$(ECO_SYNTH_WORK) NUM_CORES=$(TOP_CORES) \
  ECO_SOURCE=$(ECO_SOURCE)
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The released top is the database of the 1.0 closing round, and the ECO
# repairs on the extraction that its sign-off made.
TOP_RELEASED_RESULTS ?= $(TOP_WORK)/results/ihp-sg13g2/tse_top/$(TOP_FINAL_VARIANT)
TOP_RELEASED_SPEF ?= $(ECO_ROOT)/build/signoff/tse_top/parasitics
TOP_ECO1_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/tse_top/eco1

.PHONY: eco-source eco-bench eco-synth eco-cone top-eco1 signoff-eco1 signoff-eco1-function eco1-picture

# PATCHED COPY
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ECO_ROOT) && cp -r rtl tb model tests $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py

eco-bench: eco-source
	cd $(ECO_ROOT) && BENCH_BUILD=$(ECO_WORK)/bench bash $(ECO_SOURCE)/tests/run_bench.sh

# SYNTHESIS
eco-synth: eco-source top-slice-views $(TOP_SRAM_VIEWS)
	rm -rf $(ECO_SYNTH_WORK)
	mkdir -p $(ECO_SYNTH_WORK)
	python3 $(ECO_ROOT)/flow/top/slice_ports.py $(ECO_SOURCE)/rtl/tse_slice.sv $(ECO_SYNTH_WORK)/tse_slice_ports.sv
	$(ECO_ORFS) synth

# ECO STAGE
eco-cone:
	mkdir -p $(ECO_WORK)
	python3 $(ECO_ROOT)/eco/cone.py $(ECO_SYNTH_V) $(TOP_SYNTH_V) $(ECO_LIBERTY) $(ECO_WORK)/cone.tcl \
	  | tee $(ECO_WORK)/cone.log

top-eco1: eco-cone
	@test -s $(TOP_RELEASED_RESULTS)/6_final.odb || { echo "top-eco1: no released top in $(TOP_RELEASED_RESULTS)"; exit 1; }
	@test -s $(TOP_RELEASED_SPEF)/slow_1p08V_125C.spef || { echo "top-eco1: no sign-off extraction in $(TOP_RELEASED_SPEF)"; exit 1; }
	rm -rf $(TOP_ECO1_RESULTS)
	mkdir -p $(TOP_ECO1_RESULTS)
	cp $(TOP_RELEASED_RESULTS)/6_final.odb $(TOP_ECO1_RESULTS)/6_0_routed.odb
	cp $(TOP_RELEASED_RESULTS)/6_1_fill.sdc $(TOP_ECO1_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(ECO_ROOT)/eco/top/eco1.tcl \
	  ECO_CONE_TCL=$(ECO_WORK)/cone.tcl ECO_SPEF_DIR=$(TOP_RELEASED_SPEF) RUN_LOG_NAME_STEM=6_0_eco1
	$(TOP_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

# SIGN-OFF
signoff-eco1:
	signoff run signoff/tse_top_eco1.toml -j 12

signoff-eco1-function: eco-source
	signoff run signoff/tse_top_eco1.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-ci/tse_top_eco1

# PICTURE
# The legend's colours are those of OpenROAD's highlight groups 0 to 2, as
# in the picture of the spine's units.
eco1-picture:
	ECO_ODB=$(TOP_ECO1_RESULTS)/6_final.odb ECO_PICTURE=$(ECO_WORK)/eco1_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -gui -exit -no_splash $(ECO_ROOT)/eco/top/picture.tcl
	convert $(ECO_WORK)/eco1_full.png -resize 900x $(ECO_WORK)/eco1_small.png
	bash $(ECO_ROOT)/flow/top/picture_legend.sh $(ECO_WORK)/eco1_legend.png \
	  "ECO cells:#51f708" "new registers:#f7f709" "apb_rdata:#5df7a2"
	convert $(ECO_WORK)/eco1_small.png $(ECO_WORK)/eco1_legend.png -append -colors 64 PNG8:$(ECO_WORK)/tse_top_eco1.png
	@echo "eco1-picture: $(ECO_WORK)/tse_top_eco1.png"
