# TOP FLOORPLAN CHECK
FLOORPLAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOORPLAN_ODB ?= $(FLOORPLAN_ROOT)/build/top/results/ihp-sg13g2/tse_top/base/3_place.odb
TOP_FLOORPLAN_BAD := $(FLOORPLAN_ROOT)/build/checks/top_floorplan_bad
top_floorplan_check = cd $(FLOORPLAN_ROOT) && openroad -python -exit -no_splash -threads 2 \
  scripts/check_top_floorplan.py --config flow/top/config.mk --package rtl/tse_pkg.sv --odb $(1)

.PHONY: top-check-floorplan top-check-floorplan-bad

top-check-floorplan:
	@test -f $(TOP_FLOORPLAN_ODB) || { echo "top-check-floorplan: no $(TOP_FLOORPLAN_ODB)"; exit 1; }
	$(call top_floorplan_check,$(TOP_FLOORPLAN_ODB))

# The check must fail on a top whose scan_in[0] pin was moved into the south
# channel 0.96 um east of clk_core and whose south-east slice was turned to
# R0 in place. The spoiled copy is made fresh on every run.
top-check-floorplan-bad:
	@test -f $(TOP_FLOORPLAN_ODB) || { echo "top-check-floorplan-bad: no $(TOP_FLOORPLAN_ODB)"; exit 1; }
	rm -rf $(TOP_FLOORPLAN_BAD) && mkdir -p $(TOP_FLOORPLAN_BAD)
	printf '%s\n' 'import odb, sys' \
	  'db = odb.dbDatabase.create()' \
	  'odb.read_db(db, sys.argv[1])' \
	  'block = db.getChip().getBlock()' \
	  'clock = block.findBTerm("clk_core").getBPins()[0].getBoxes()[0]' \
	  'port = block.findBTerm("scan_in[0]")' \
	  '[odb.dbBPin.destroy(pin) for pin in port.getBPins()]' \
	  'pin = odb.dbBPin.create(port)' \
	  'odb.dbBox.create(pin, clock.getTechLayer(), clock.xMin() + 960, clock.yMin(), clock.xMax() + 960, clock.yMax())' \
	  'pin.setPlacementStatus("PLACED")' \
	  'inst = block.findInst("u_slice3")' \
	  'x, y = inst.getBBox().xMin(), inst.getBBox().yMin()' \
	  'inst.setPlacementStatus("PLACED")' \
	  'inst.setOrient("R0")' \
	  'inst.setLocation(x, y)' \
	  'inst.setPlacementStatus("FIRM")' \
	  'odb.write_db(db, sys.argv[2])' > $(TOP_FLOORPLAN_BAD)/spoil.py
	openroad -python -exit -no_splash -threads 2 $(TOP_FLOORPLAN_BAD)/spoil.py \
	  $(TOP_FLOORPLAN_ODB) $(TOP_FLOORPLAN_BAD)/3_place_bad.odb
	@test -f $(TOP_FLOORPLAN_BAD)/3_place_bad.odb || { echo "top-check-floorplan-bad: no spoiled copy"; exit 1; }
	if $(call top_floorplan_check,$(TOP_FLOORPLAN_BAD)/3_place_bad.odb) > $(TOP_FLOORPLAN_BAD)/check.log 2>&1; then \
	  cat $(TOP_FLOORPLAN_BAD)/check.log; echo "top-check-floorplan-bad: the check passed a spoiled floorplan"; exit 1; fi
	grep "^FAIL" $(TOP_FLOORPLAN_BAD)/check.log
	@grep -q "^FAIL slice/u_slice3: .* R0 at" $(TOP_FLOORPLAN_BAD)/check.log && \
	  grep -q "^FAIL scan/chain_0: .*scan_in\[0\] south" $(TOP_FLOORPLAN_BAD)/check.log && \
	  grep -q "^FAIL clock/clearance:" $(TOP_FLOORPLAN_BAD)/check.log || \
	  { echo "top-check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "top-check-floorplan-bad: the check failed as it must"
