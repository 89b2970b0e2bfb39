# The 1.0 top's settings, with the sources of the patched copy.
include $(dir $(DESIGN_CONFIG))../../flow/top/config.mk

ECO_SOURCE ?= $(TOP_ROOT)/build/eco1/src
export VERILOG_FILES = $(ECO_SOURCE)/rtl/tse_pkg.sv \
  $(filter-out $(addprefix %/,$(SLICE_SOURCES)),$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))) \
  $(WORK_HOME)/tse_slice_ports.sv
SRAM_VIEWS = $(TOP_ROOT)/build/top/views
