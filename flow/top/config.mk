export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tse_top
export DESIGN_NICKNAME = tse_top

export TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
SLICE_VIEWS := $(TOP_ROOT)/build/slice/abstract
SPINE_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist

# SOURCES
# The slice and its SRAM wrappers stay out, since their macros have no views
# here. A port-only copy of the slice stands in for it.
SLICE_SOURCES := tse_pkg.sv tse_slice.sv tse_sram_256x64.sv tse_sram_256x32.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/tse_pkg.sv \
  $(filter-out $(addprefix %/,$(SLICE_SOURCES)),$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))) \
  $(WORK_HOME)/tse_slice_ports.sv
export SDC_FILE = $(TOP_ROOT)/constraints/tse_top.sdc
# The flow drops SDC_FILE after synthesis, so later hooks read this one.
export TOP_SDC_FILE = $(SDC_FILE)

# MACROS
export SYNTH_BLACKBOXES = tse_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SPINE_SRAM).lef \
  $(wildcard $(SLICE_VIEWS)/tse_slice.lef)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SPINE_SRAM).gds \
  $(wildcard $(TOP_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/eco3/6_final.gds)
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF,
# which stops repair_design. The flow reads copies with 0.064 pF, the top of
# the SRAM's own load table, written by flow/top.mk.
SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SPINE_SRAM)_typ_1p20V_25C.lib \
  $(wildcard $(SLICE_VIEWS)/tse_slice_typ.lib)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SPINE_SRAM)_slow_1p08V_125C.lib \
  $(wildcard $(SLICE_VIEWS)/tse_slice_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SPINE_SRAM)_fast_1p32V_m55C.lib \
  $(wildcard $(SLICE_VIEWS)/tse_slice_fast.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
# The SDC sets its periods through variables, which the flow's own period
# search can't read.
export ABC_CLOCK_PERIOD_IN_PS = 7500

# FLOORPLAN
# The die is built around the slice abstract in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export TOP_SPINE_HEIGHT = 600
export TOP_CHANNEL_WIDTH = 40
export TOP_EDGE_MARGIN = 12
export TOP_BAR_MARGIN = 54
export MAKE_TRACKS = $(TOP_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export TOP_END_REGION_WIDTH = 250
# The APB table's words are drawn to this share of their spread after
# global placement (flow/top/post_global_place.tcl). At 0.1 (build/top9)
# the words crowded the middle of the spine, and global routing was still
# in overflow after 30 extra iterations and began to strip the clock tree's
# non-default rules, so the run was stopped (runs/12). 0 leaves the words
# where global placement puts them.
export TOP_TABLE_CLUSTER = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/regions_release.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/io_pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.68
# Liberty allows 2.5 ns of slew, which leaves long spine wires on weak
# drivers. Repair works to 40 % of that (1.0 ns).
export SLEW_MARGIN = 60

# CLOCK TREE
# Liberty's fanout limit of 8 binds the leaves.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Clock gates whose registers spread over several regions are cloned, one
# gate per region of TOP_GATE_REGION um (gate_clones.tcl); 0 leaves them.
# Clock buffers over Liberty's fanout limit get a level of buffers below
# them after the tree (clock_fanout.tcl).
export TOP_CLOCK_FANOUT ?= 8
export TOP_GATE_REGION ?= 0
# The registers on each clock port's net are split into regions of
# TOP_ROOT_REGION um along the spine, one buffer each (gate_clones.tcl).
export TOP_ROOT_REGION ?= 0
# Rounds of delay buffers ahead of the early subtree roots (clock_balance.tcl),
# one buffer per TOP_CLOCK_BALANCE_STEP ns of shortfall; 0 leaves the tree.
export TOP_CLOCK_BALANCE ?= 0
export TOP_CLOCK_BALANCE_STEP ?= 0.1
export PRE_CTS_TCL = $(TOP_FLOW)/gate_clones.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# TopMetal2 is the chip's supply layer, so signals stop at TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl
# The global route's antenna repair leaves none, yet detailed routing found
# 52 nets over the rule, and each repair round then reran the router for
# 40 to 60 minutes (runs/06). Antennas left after routing are repaired in
# the top's ECO stage, together with the other fixes on the routed database,
# so that the router runs once more in all.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
# Decap cells break rule M1.b next to some cells, so only fillers are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
