# FLOORPLAN CHECK
# Holds the placed level and the flow's settings to the floorplan targets
CHECK_DB ?= $(OUT)/5_place.def
FLOORPLAN_CHECK = LEVEL=$(LEVEL) CHECK_TARGETS=checks/$(LEVEL).targets.tcl \
  openroad -no_init -no_splash -threads $(THREADS) -exit checks/floorplan.tcl

.PHONY: check-floorplan check-floorplan-faults

check-floorplan: $(CHECK_DB)
	@mkdir -p $(OUT)/reports
	CHECK_DEF=$(CHECK_DB) CHECK_REPORT=$(OUT)/reports/floorplan_check.txt $(FLOORPLAN_CHECK) > $(OUT)/logs/floorplan_check.log 2>&1 || \
	  { cat $(OUT)/reports/floorplan_check.txt; exit 1; }
	@cat $(OUT)/reports/floorplan_check.txt

# Each damaged copy must fail with its own message, and so must a flow that
# routes above the specification's top layer.
check-floorplan-faults: $(CHECK_DB)
	@rm -rf $(OUT)/faults && mkdir -p $(OUT)/faults
	python3 tests/cases/floorplan/faults.py $(CHECK_DB) $(OUT)/faults
	@for fault in $(OUT)/faults/*.def; do \
	  name=$$(basename $$fault .def); \
	  if CHECK_DEF=$$fault CHECK_REPORT=$(OUT)/faults/$$name.txt $(FLOORPLAN_CHECK) > $(OUT)/faults/$$name.log 2>&1; then \
	    echo "floorplan check passed the damaged copy $$name"; exit 1; fi; \
	  grep -q "$$(cat $(OUT)/faults/$$name.expect)" $(OUT)/faults/$$name.txt || \
	    { echo "floorplan check failed $$name for another reason"; cat $(OUT)/faults/$$name.txt; exit 1; }; \
	  echo "caught $$name: $$(grep '^FAIL' $(OUT)/faults/$$name.txt | head -1)"; \
	done
	@if ROUTING_LAYERS=M2-M9 CHECK_DEF=$(CHECK_DB) CHECK_REPORT=$(OUT)/faults/layers.txt $(FLOORPLAN_CHECK) > $(OUT)/faults/layers.log 2>&1; then \
	  echo "floorplan check passed a flow routing up to M9"; exit 1; fi
	@grep -q "FAIL routing layers" $(OUT)/faults/layers.txt && echo "caught layers: $$(grep '^FAIL' $(OUT)/faults/layers.txt)"

# LANDING CHECKS
.PHONY: test
test:
	bash checks/ci.sh
