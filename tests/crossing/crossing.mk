CROSSING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

.PHONY: crossing

# RTL only, since the check reads the design's internal signals
crossing:
	bash $(CROSSING_ROOT)/tests/crossing/run.sh
