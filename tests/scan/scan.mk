SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_WORK := $(SCAN_ROOT)/build/scan
SCAN_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb
SCAN_SLICE_RESULTS := $(SCAN_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/base
SCAN_TOP_RESULTS := $(SCAN_ROOT)/build/top/results/ihp-sg13g2/tse_top/base
SCAN_SLICE_ECO := $(wildcard $(addprefix $(SCAN_ROOT)/build/slice/results/ihp-sg13g2/tse_slice/,eco3/6_final.odb eco2/6_final.odb eco/6_final.odb))
SCAN_SLICE_ODB = $(firstword $(wildcard $(SCAN_SLICE_ECO) $(addprefix $(SCAN_SLICE_RESULTS)/,$(SCAN_STAGES))))
SCAN_TOP_ODB = $(firstword $(wildcard $(addprefix $(SCAN_ROOT)/build/top/results/ihp-sg13g2/tse_top/,eco2/6_final.odb eco/6_final.odb) \
  $(addprefix $(SCAN_TOP_RESULTS)/,$(SCAN_STAGES))))
SCAN_CHAINS = cd $(SCAN_ROOT) && openroad -python -exit -no_splash scripts/scan_chains.py
SCAN_SHIFT = bash $(SCAN_ROOT)/tests/scan/run.sh

.PHONY: scan-chains-slice scan-chains-top scan-shift-slice scan-shift-top scan-chains-bad scan-shift-bad
.PHONY: scan-slice-copy scan-top-copy

# COPIES
# The flows may rewrite their results at any time, so every target works on
# its own copy of the latest database and the netlist written from it.
scan-slice-copy:
	@test -n "$(SCAN_SLICE_ODB)" || { echo "scan: no slice database in $(SCAN_SLICE_RESULTS)"; exit 1; }
	mkdir -p $(SCAN_WORK)/slice
	cp $(SCAN_SLICE_ODB) $(SCAN_WORK)/slice/tse_slice.odb
	echo $(notdir $(SCAN_SLICE_ODB)) > $(SCAN_WORK)/slice/stage.txt
	SCAN_ODB=$(SCAN_WORK)/slice/tse_slice.odb SCAN_NETLIST=$(SCAN_WORK)/slice/tse_slice.v \
	  openroad -exit -no_splash $(SCAN_ROOT)/tests/scan/write_netlist.tcl > $(SCAN_WORK)/slice/netlist.log 2>&1

scan-top-copy: scan-slice-copy
	@test -n "$(SCAN_TOP_ODB)" || { echo "scan: no top database in $(SCAN_TOP_RESULTS)"; exit 1; }
	mkdir -p $(SCAN_WORK)/top
	cp $(SCAN_TOP_ODB) $(SCAN_WORK)/top/tse_top.odb
	echo $(notdir $(SCAN_TOP_ODB)) > $(SCAN_WORK)/top/stage.txt
	SCAN_ODB=$(SCAN_WORK)/top/tse_top.odb SCAN_NETLIST=$(SCAN_WORK)/top/tse_top.v \
	  openroad -exit -no_splash $(SCAN_ROOT)/tests/scan/write_netlist.tcl > $(SCAN_WORK)/top/netlist.log 2>&1

# CHAINS
scan-chains-slice: scan-slice-copy
	$(SCAN_CHAINS) $(SCAN_WORK)/slice/tse_slice.odb --json $(SCAN_WORK)/slice/chains.json \
	  > $(SCAN_WORK)/slice/chains.log 2>&1; status=$$?; cat $(SCAN_WORK)/slice/chains.log; exit $$status

scan-chains-top: scan-top-copy
	$(SCAN_CHAINS) $(SCAN_WORK)/top/tse_top.odb --slice $(SCAN_WORK)/slice/tse_slice.odb \
	  --json $(SCAN_WORK)/top/chains.json > $(SCAN_WORK)/top/chains.log 2>&1; \
	  status=$$?; cat $(SCAN_WORK)/top/chains.log; exit $$status

# SHIFT
scan-shift-slice: scan-chains-slice
	$(SCAN_SHIFT) $(SCAN_WORK)/slice/chains.json $(SCAN_WORK)/slice/shift $(SCAN_WORK)/slice/tse_slice.v

scan-shift-top: scan-chains-top
	$(SCAN_SHIFT) $(SCAN_WORK)/top/chains.json $(SCAN_WORK)/top/shift \
	  $(SCAN_WORK)/top/tse_top.v $(SCAN_WORK)/slice/tse_slice.v

# BAD INPUTS
# Each spoiled copy of the slice must fail the chain check.
scan-chains-bad: scan-slice-copy
	@passed=0; \
	for mode in cut swap clock sync enable reset gate; do \
	  if $(SCAN_CHAINS) $(SCAN_WORK)/slice/tse_slice.odb --spoil $$mode > $(SCAN_WORK)/slice/bad_$$mode.log 2>&1; then \
	    echo "scan-chains-bad: --spoil $$mode passed the check"; passed=$$((passed + 1)); \
	  else \
	    echo "scan-chains-bad: --spoil $$mode failed as it must:"; grep "^spoil\|^FAIL" $(SCAN_WORK)/slice/bad_$$mode.log | sed 's/^/  /'; \
	  fi; \
	done; \
	test $$passed -eq 0

# Two flops of different chains trade SCD nets in a copy of the netlist, and
# the shift must fail against the lengths of the good one.
scan-shift-bad: scan-chains-slice
	python3 $(SCAN_ROOT)/tests/scan/spoil_netlist.py $(SCAN_WORK)/slice/chains.json \
	  $(SCAN_WORK)/slice/tse_slice.v $(SCAN_WORK)/slice/tse_slice_bad.v
	@if $(SCAN_SHIFT) $(SCAN_WORK)/slice/chains.json $(SCAN_WORK)/slice/shift_bad $(SCAN_WORK)/slice/tse_slice_bad.v; then \
	  echo "scan-shift-bad: the shift passed a spoiled netlist"; exit 1; \
	else echo "scan-shift-bad: the shift failed as it must"; fi
