TSE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW = $(TSE_ROOT)/flow/slice
export TSE_ROOT

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tse_slice
export DESIGN_NICKNAME = tse_slice

# SYNTHESIS
# Only the slice's own files, so edits to the top's units start no new run.
SLICE_MODULES = tse_pkg tse_slice tse_walker tse_survivor_fifo tse_fifo \
  tse_term_match tse_clkgate tse_sram_256x64 tse_sram_256x32
SLICE_RTL ?= $(foreach m,$(SLICE_MODULES),$(TSE_ROOT)/rtl/$(m).sv)
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TSE_ROOT)/constraints/tse_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast
export SLICE_SDC = $(SDC_FILE)

# FLOORPLAN
# The core is 3,542 sites by 202 rows, sized for 52% utilization with ten
# terms. Its margin (6 sites, one row) keeps the Metal1 rails off the die
# edge, where pdngen would make them pins.
export DIE_AREA = 0 0 1705.92 771.12
export CORE_AREA = 2.88 3.78 1703.04 767.34
export MAKE_TRACKS = $(TSE_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TSE_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO = 20 20
# The kit's SRAMs draw Metal1 0.06 um inside their outline, so two abutted
# ones break M1.b (0.18 um). The SRAMs of a row stand six sites apart.
export SLICE_SRAM_GAP = 2.88
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/pins.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/stitch.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/resize.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
# Decap cells break rule M1.b next to some cells, so only fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
