# FLOORPLAN CHECK
# Holds the level at the floorplan and once placed, and the flow's settings, to
# the floorplan targets
CHECK_DB ?= $(OUT)/5_place.def
CHECK_FLOORPLAN_DB ?= $(OUT)/2_floorplan.def
FLOORPLAN_CHECK = LEVEL=$(LEVEL) CHECK_TARGETS=checks/$(LEVEL).targets.tcl \
  openroad -no_init -no_splash -threads $(THREADS) -exit checks/floorplan.tcl

.PHONY: check-floorplan check-floorplan-faults

check-floorplan: $(CHECK_FLOORPLAN_DB) $(CHECK_DB)
	@mkdir -p $(OUT)/reports
	CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DB) CHECK_REPORT=$(OUT)/reports/floorplan_stage_check.txt \
	  $(FLOORPLAN_CHECK) > $(OUT)/logs/floorplan_stage_check.log 2>&1 || \
	  { cat $(OUT)/reports/floorplan_stage_check.txt; exit 1; }
	@cat $(OUT)/reports/floorplan_stage_check.txt
	CHECK_STAGE=place CHECK_DEF=$(CHECK_DB) CHECK_REPORT=$(OUT)/reports/floorplan_check.txt \
	  $(FLOORPLAN_CHECK) > $(OUT)/logs/floorplan_check.log 2>&1 || \
	  { cat $(OUT)/reports/floorplan_check.txt; exit 1; }
	@cat $(OUT)/reports/floorplan_check.txt

# Each damaged copy must fail with its own message, and so must a flow that
# routes above the specification's top layer.
check-floorplan-faults: $(CHECK_FLOORPLAN_DB) $(CHECK_DB)
	@rm -rf $(OUT)/faults && mkdir -p $(OUT)/faults
	python3 tests/cases/floorplan/faults.py $(CHECK_DB) $(OUT)/faults --floorplan $(CHECK_FLOORPLAN_DB)
	@for fault in $(OUT)/faults/*.def; do \
	  name=$$(basename $$fault .def); \
	  if CHECK_STAGE=$$(cat $(OUT)/faults/$$name.stage) CHECK_DEF=$$fault CHECK_REPORT=$(OUT)/faults/$$name.txt \
	    $(FLOORPLAN_CHECK) > $(OUT)/faults/$$name.log 2>&1; then \
	    echo "floorplan check passed the damaged copy $$name"; exit 1; fi; \
	  grep -q "$$(cat $(OUT)/faults/$$name.expect)" $(OUT)/faults/$$name.txt || \
	    { echo "floorplan check failed $$name for another reason"; cat $(OUT)/faults/$$name.txt; exit 1; }; \
	  echo "caught $$name: $$(grep '^FAIL' $(OUT)/faults/$$name.txt | head -1)"; \
	done
	@if ROUTING_LAYERS=M2-M9 CHECK_DEF=$(CHECK_DB) CHECK_REPORT=$(OUT)/faults/layers.txt $(FLOORPLAN_CHECK) > $(OUT)/faults/layers.log 2>&1; then \
	  echo "floorplan check passed a flow routing up to M9"; exit 1; fi
	@grep -q "FAIL routing layers" $(OUT)/faults/layers.txt && echo "caught layers: $$(grep '^FAIL' $(OUT)/faults/layers.txt)"

# SETTINGS OF THE SIMULATION AND NETLIST CHECKS
# A level's newest stitched netlist, and what a simulation of it or of its RTL needs
CHECKS_OUT = $(BUILD_ROOT)/checks/$(LEVEL)
CELL_MODELS = $(BUILD_ROOT)/checks/cells/asap7_ss.v
TILES ?= 16
level_netlist = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/6_final.v $(BUILD_ROOT)/$(1)/5_place.v))
LEVEL_NETLIST ?= $(call level_netlist,$(LEVEL))
ifeq ($(LEVEL),lrf_unit)
BLOCK_NETLISTS = $(call level_netlist,lrf_tile)
SIM_MODELS = tb/models/ICGx1_ASAP7_75t_L.v $(SRAMS:%=tb/models/%.v)
SIM_RTL = $(sort $(wildcard rtl/tile/*.sv)) $(RTL_FILES)
else
SIM_MODELS = tb/models/ICGx1_ASAP7_75t_L.v
SIM_RTL = $(RTL_FILES)
endif

$(CELL_MODELS): $(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIBS_SS))
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Liberty gives no model of a clock gate, and layout sizes the gates up: each
# size is written as a copy of the project's model of the smallest
ICG_MODELS = $(BUILD_ROOT)/checks/cells/icg_sizes.v
$(ICG_MODELS): checks/icg_models.py $(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(LIBS_SS))
	@mkdir -p $(@D)
	python3 $^ --out $@

# SCAN SHIFT CHECK
# Traces the chains of the stitched netlist, then shifts random bits through
# all of them on cell models made from the Liberty
SCAN_CHAIN_LIMIT = 1000
SCAN_CHAINS = $(if $(filter lrf_unit,$(LEVEL)),$(shell echo $$((6 * $(TILES) + 6))),6)
SCAN_MODELS = --models $(CELL_MODELS) --models $(ICG_MODELS) $(addprefix --models ,$(SIM_MODELS))
scan_run = python3 checks/scan_shift.py --netlist=$(1) $(addprefix --block ,$(BLOCK_NETLISTS)) $(SCAN_MODELS) \
  --top $(TOP) --chains $(SCAN_CHAINS) --limit $(SCAN_CHAIN_LIMIT) \
  --bench tb/scan/scan_shift.sv --bench tb/scan/$(TOP)_scan_tb.sv \
  --out $(2) --simulate "$(call run_sim,$(2),$(2)/files.f,$(TOP)_scan_tb)"

.PHONY: check-scan check-scan-faults

check-scan: $(CELL_MODELS) $(ICG_MODELS)
	$(call scan_run,$(LEVEL_NETLIST),$(CHECKS_OUT)/scan)

# Each damaged copy must fail with its own message
check-scan-faults: $(CELL_MODELS) $(ICG_MODELS)
	@rm -rf $(CHECKS_OUT)/scan_faults && mkdir -p $(CHECKS_OUT)/scan_faults
	python3 tests/cases/scan/faults.py --netlist=$(LEVEL_NETLIST) $(addprefix --block ,$(BLOCK_NETLISTS)) $(SCAN_MODELS) \
	  --top $(TOP) --out $(CHECKS_OUT)/scan_faults
	@for fault in $(CHECKS_OUT)/scan_faults/*.v; do \
	  name=$$(basename $$fault .v); run=$(CHECKS_OUT)/scan_faults/$$name; \
	  if $(call scan_run,$$fault,$$run) > $$run.log 2>&1; then \
	    echo "scan check passed the damaged copy $$name"; exit 1; fi; \
	  grep -qF "$$(cat $$run.expect)" $$run.log || \
	    { echo "scan check failed $$name for another reason"; cat $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $$run.log)"; \
	done

# SCAN RESET CHECK
# Every chain is shifted with two complementary patterns and three random ones,
# and after each the unit is reset for the shortest reset the interface allows and
# must run the first frames of a case exactly as its vectors give
SCAN_RESET_CASE = tests/cases/frames
SCAN_RESET_FRAMES = 5
# The macros keep their read data over an edge without chip enable, as they
# do in silicon (checks/scan_reset_srams.v)
SCAN_RESET_MODELS = --models $(CELL_MODELS) --models $(ICG_MODELS) --models tb/models/ICGx1_ASAP7_75t_L.v \
  --models checks/scan_reset_srams.v
scan_reset_run = python3 checks/scan_reset.py --netlist=$(1) $(addprefix --block ,$(3)) $(SCAN_RESET_MODELS) \
  --top $(TOP) --chains $(SCAN_CHAINS) --limit $(SCAN_CHAIN_LIMIT) --bench checks/scan_reset_tb.sv \
  --case $(4) --frames $(SCAN_RESET_FRAMES) \
  --out $(2) --simulate "$(call run_sim,$(2),$(2)/files.f,scan_reset_tb)"

.PHONY: check-scan-reset check-scan-reset-faults

check-scan-reset: $(CELL_MODELS) $(ICG_MODELS)
	@test "$(LEVEL)" = lrf_unit || { echo "FAIL scan reset: the check runs on lrf_unit, which holds the tiles"; exit 1; }
	$(call scan_reset_run,$(LEVEL_NETLIST),$(CHECKS_OUT)/scan_reset,$(BLOCK_NETLISTS),$(SCAN_RESET_CASE))

# Each copy that keeps one register of the front end, the export or the tile
# through the reset must fail with its own message, and so must a missing case
check-scan-reset-faults: $(CELL_MODELS) $(ICG_MODELS)
	@test "$(LEVEL)" = lrf_unit || { echo "FAIL scan reset: the check runs on lrf_unit, which holds the tiles"; exit 1; }
	@rm -rf $(CHECKS_OUT)/scan_reset_faults && mkdir -p $(CHECKS_OUT)/scan_reset_faults
	python3 tests/cases/scan_reset/faults.py --unit "$(LEVEL_NETLIST)" --tile "$(BLOCK_NETLISTS)" --out $(CHECKS_OUT)/scan_reset_faults
	@for run in $(CHECKS_OUT)/scan_reset_faults/*/; do \
	  run=$${run%/}; name=$$(basename $$run); unit=$$(cat $$run/unit); tile=$$(cat $$run/tile); \
	  if $(call scan_reset_run,$$unit,$$run/run,$$tile,$(SCAN_RESET_CASE)) > $$run.log 2>&1; then \
	    echo "scan reset check passed the damaged copy $$name"; exit 1; fi; \
	  grep -qF "$$(cat $$run/expect)" $$run.log || \
	    { echo "scan reset check failed $$name for another reason"; cat $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 -F "$$(cat $$run/expect)" $$run.log | sed 's/^ *//')"; \
	done
	@run=$(CHECKS_OUT)/scan_reset_faults/missing; \
	if $(call scan_reset_run,$(LEVEL_NETLIST),$$run,$(BLOCK_NETLISTS),$(SCAN_RESET_CASE)/none) > $$run.log 2>&1; then \
	  echo "scan reset check passed a missing case"; exit 1; fi; \
	grep -qF "FAIL scan reset: missing" $$run.log || { echo "scan reset check failed the missing case for another reason"; cat $$run.log; exit 1; }; \
	echo "caught missing: $$(grep -m1 '^FAIL' $$run.log)"

# SLVT SHARE CHECK
# The tile alone, and at the top also the top's own cells and the whole unit
ifeq ($(LEVEL),lrf_unit)
slvt_run = python3 checks/slvt_share.py --tile=$(BLOCK_NETLISTS) --unit=$(1) --tiles $(TILES) --limit $(2)
else
slvt_run = python3 checks/slvt_share.py --tile=$(1) --limit $(2)
endif

.PHONY: check-slvt check-slvt-faults

check-slvt:
	$(call slvt_run,$(LEVEL_NETLIST),$(SLVT_MAX_PCT))

# A tighter limit, a netlist of SLVT cells only and a missing netlist must each fail
check-slvt-faults:
	@rm -rf $(CHECKS_OUT)/slvt_faults && mkdir -p $(CHECKS_OUT)/slvt_faults
	@test -f "$(LEVEL_NETLIST)" || { echo "FAIL SLVT share: no placed or routed netlist of $(TOP) to damage"; exit 1; }
	sed -E 's/(_ASAP7_75t_)L\b/\1SL/g' $(LEVEL_NETLIST) > $(CHECKS_OUT)/slvt_faults/all_slvt.v
	@for fault in "limit|$(LEVEL_NETLIST)|5|over the limit of 5%" \
	    "all_slvt|$(CHECKS_OUT)/slvt_faults/all_slvt.v|$(SLVT_MAX_PCT)|over the limit of $(SLVT_MAX_PCT)%" \
	    "missing||$(SLVT_MAX_PCT)|no placed or routed netlist"; do \
	  IFS='|' read -r name netlist limit expect <<< "$$fault"; \
	  log=$(CHECKS_OUT)/slvt_faults/$$name.log; \
	  if $(call slvt_run,$$netlist,$$limit) > $$log 2>&1; then \
	    echo "SLVT check passed the bad input $$name"; exit 1; fi; \
	  grep -qF "$$expect" $$log || { echo "SLVT check failed $$name for another reason"; cat $$log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# LATENCY CHECK
# Measured on the RTL and held to the figures frozen with it, the tile latency
# for pair and exchange slots at the tile and the pass-through latency at the top
TILE_LATENCY = 18
PASS_LATENCY = $(shell echo $$(($(TILES) / 2)))
ifeq ($(LEVEL),lrf_unit)
LATENCY_BENCH = pass_latency_tb
FROZEN_LATENCY = $(PASS_LATENCY)
latency_figures = $(foreach name,south_in_reset north_in_reset south_running north_running,--expect $(name)=$(1))
else
LATENCY_BENCH = tile_latency_tb
FROZEN_LATENCY = $(TILE_LATENCY)
latency_figures = --expect pair=$(1) --expect exchange=$(1)
endif
latency_run = python3 checks/latency.py $(addprefix --files ,$(SIM_MODELS) $(SIM_RTL) checks/$(LATENCY_BENCH).sv) \
  $(call latency_figures,$(1)) --out $(2) --simulate "$(call run_sim,$(2),$(2)/files.f,$(LATENCY_BENCH))"

.PHONY: check-latency check-latency-faults

check-latency:
	$(call latency_run,$(FROZEN_LATENCY),$(CHECKS_OUT)/latency)

# A frozen figure one cycle short must fail
check-latency-faults:
	@rm -rf $(CHECKS_OUT)/latency_faults && mkdir -p $(CHECKS_OUT)/latency_faults
	@log=$(CHECKS_OUT)/latency_faults/short.log; \
	if $(call latency_run,$$(($(FROZEN_LATENCY) - 1)),$(CHECKS_OUT)/latency_faults/short) > $$log 2>&1; then \
	  echo "latency check passed a frozen figure of $$(($(FROZEN_LATENCY) - 1))"; exit 1; fi; \
	grep -qF "cycles, frozen at $$(($(FROZEN_LATENCY) - 1))" $$log || \
	  { echo "latency check failed the short figure for another reason"; cat $$log; exit 1; }; \
	echo "caught short: $$(grep -m1 '^FAIL' $$log)"

# FOUR-STATE CHECK
# The level's committed bench runs in four states inside a monitor that holds
# every control output and clock gate enable known once reset has acted
KNOWN_BENCH = $(TOP:lrf_%=%)_known_tb
KNOWN_FILES = $(SIM_MODELS) $(SIM_RTL) tb/$(TOP)_tb.sv checks/$(KNOWN_BENCH).sv
KNOWN_TESTS = $(if $(filter lrf_unit,$(LEVEL)),reset workload,tile_random tile_workload)
known_run = python3 checks/known_outputs.py $(addprefix --files ,$(KNOWN_FILES)) $(addprefix --test ,$(KNOWN_TESTS)) \
  $(1) --out $(2) --simulate "$(call run_sim,$(2),$(2)/files.f,$(KNOWN_BENCH))"

.PHONY: check-known check-known-faults

check-known:
	$(call known_run,,$(CHECKS_OUT)/known)

# Each RTL copy without a reset on a control register must fail on its output
check-known-faults:
	@rm -rf $(CHECKS_OUT)/known_faults && mkdir -p $(CHECKS_OUT)/known_faults
	python3 tests/cases/known/faults.py --level $(LEVEL) --out $(CHECKS_OUT)/known_faults
	@for fault in $(CHECKS_OUT)/known_faults/*.replace; do \
	  name=$$(basename $$fault .replace); run=$(CHECKS_OUT)/known_faults/$$name; \
	  if $(call known_run,--replace $$(cat $$fault),$$run) > $$run.log 2>&1; then \
	    echo "four-state check passed the RTL copy $$name"; exit 1; fi; \
	  grep -qF "$$(cat $$run.expect)" $$run.log || \
	    { echo "four-state check failed $$name for another reason"; cat $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 -F "$$(cat $$run.expect)" $$run.log | sed 's/^ *//')"; \
	done

# READ DATA CHECK
# The unit's bench runs each of its tests under a monitor that holds every use
# of an SRAM's read data to a read of that macro at the edge before
READ_DATA_FILES = $(SIM_MODELS) $(SIM_RTL) tb/lrf_unit_tb.sv checks/unit_read_data_tb.sv
READ_DATA_CASES = tests/cases/read_data
read_data_run = python3 checks/read_data.py $(addprefix --files ,$(READ_DATA_FILES)) --design designs/lrf_unit.json \
  $(1) --out $(2) --simulate "$(call run_sim,$(2),$(2)/files.f,unit_read_data_tb)"

.PHONY: check-read-data check-read-data-faults

check-read-data:
	@test "$(LEVEL)" = lrf_unit || { echo "FAIL read data: the check runs on lrf_unit, which holds the SRAMs"; exit 1; }
	$(call read_data_run,,$(CHECKS_OUT)/read_data)

# Each RTL copy that loads read data a cycle late must fail with its own
# message, and so must a run of a missing case, which checks no use
check-read-data-faults:
	@test "$(LEVEL)" = lrf_unit || { echo "FAIL read data: the check runs on lrf_unit, which holds the SRAMs"; exit 1; }
	@rm -rf $(CHECKS_OUT)/read_data_faults && mkdir -p $(CHECKS_OUT)/read_data_faults
	@while IFS=$$'\t' read -r name source expect; do \
	  run=$(CHECKS_OUT)/read_data_faults/$$name; mkdir -p $$run; copy=$$run/$$(basename $$source); \
	  patch -s -o - $$source $(READ_DATA_CASES)/$$name.patch > $$copy || \
	    { echo "FAIL read data faults: $$name.patch does not apply to $$source"; exit 1; }; \
	  if $(call read_data_run,--replace $$source=$$copy,$$run) > $$run.log 2>&1; then \
	    echo "read data check passed the RTL copy $$name"; exit 1; fi; \
	  grep -qF "$$expect" $$run.log || { echo "read data check failed $$name for another reason"; tail -20 $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 -F "$$expect" $$run.log | sed 's/^ *//')"; \
	done < $(READ_DATA_CASES)/faults.txt
	@run=$(CHECKS_OUT)/read_data_faults/missing; \
	if $(call read_data_run,--test read_data/none,$$run) > $$run.log 2>&1; then \
	  echo "read data check passed a missing case"; exit 1; fi; \
	grep -qF "no use of read data was checked" $$run.log || \
	  { echo "read data check failed the missing case for another reason"; tail -20 $$run.log; exit 1; }; \
	echo "caught missing: $$(grep -m1 '^FAIL' $$run.log)"

# QUICK CHECKS
.PHONY: check-quick check-quick-faults
check-quick: check-scan check-slvt check-known check-latency check-registers
check-quick-faults: check-scan-faults check-slvt-faults check-known-faults check-latency-faults check-registers-faults

# REGISTER CHECK
# Every register of the level's newest netlist, placed or finished, is one
# that synthesis made: layout cloned none and dropped none
registers_run = python3 checks/registers.py --synth $(OUT)/1_synth.v --final $(1) --top $(TOP)

.PHONY: check-registers check-registers-faults
check-registers:
	$(call registers_run,$(LEVEL_NETLIST))

# A copy with one register cloned, one with a register dropped and one with a
# spare flop and a copy of it must fail
check-registers-faults:
	@rm -rf $(CHECKS_OUT)/register_faults && mkdir -p $(CHECKS_OUT)/register_faults
	python3 tests/cases/registers/faults.py $(LEVEL_NETLIST) $(CHECKS_OUT)/register_faults
	@for name in copied dropped spare; do \
	  run=$(CHECKS_OUT)/register_faults/$$name; \
	  if $(call registers_run,$$run.v) > $$run.log 2>&1; then \
	    echo "register check passed the damaged copy $$name"; exit 1; fi; \
	  grep -qF "$$(cat $$run.expect)" $$run.log || { echo "register check failed $$name for another reason"; cat $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $$run.log)"; \
	done

# IR SHARES
# The tile's and the top's worst static drop, read from their sign-off runs,
# held together to the specification's 3% per rail
IR_REPORTS = --tile $(BUILD_ROOT)/signoff/lrf_tile/report.json --unit $(BUILD_ROOT)/signoff/lrf_unit/report.json

.PHONY: check-ir check-ir-faults
check-ir:
	python3 checks/ir_shares.py $(IR_REPORTS)

# The written reports within budget must pass, and each damaged one must fail
# with its own message
check-ir-faults:
	python3 checks/ir_shares.py --tile tests/cases/ir/tile_ok.json --unit tests/cases/ir/unit_ok.json
	@while IFS=$$'\t' read -r name expect; do \
	  if out=$$(python3 checks/ir_shares.py --tile tests/cases/ir/tile_ok.json --unit tests/cases/ir/$$name 2>&1); then \
	    echo "IR shares check passed the damaged report $$name"; exit 1; fi; \
	  grep -qF "$$expect" <<< "$$out" || { echo "IR shares check failed $$name for another reason: $$out"; exit 1; }; \
	  echo "caught $$name: $$out"; \
	done < tests/cases/ir/faults.txt

# HOLD BUFFERS
# Hold buffers of the level's finished netlist, counted by the pins their
# chains end at, with their power from the level's sign-off run. Every delay
# cell that is not a spare counts, whatever its name. The bounds are release
# 3.0's counts plus 10%. Counted this way 3.0 has 201 at the tile and 1,571 at
# the top, since 97 of the tile's delay cells and 410 of the top's carry port
# buffer or rebuffer names. Counted by name it had 104 and 1,161, and bounds
# from those (114 and 1,277) would fail 3.0's own tile, which this release
# keeps.
HOLD_BOUND_lrf_tile = 221
HOLD_BOUND_lrf_unit = 1728
HOLD_CASES = tests/cases/hold_buffers
hold_run = python3 checks/hold_buffers.py --netlist $(1) --top $(2) --power $(3) --bound=$(4)

.PHONY: check-hold-buffers check-hold-buffers-faults
check-hold-buffers:
	@test -n "$(HOLD_BOUND_$(LEVEL))" || { echo "FAIL hold buffers: no bound HOLD_BOUND_$(LEVEL) for $(LEVEL)"; exit 1; }
	$(call hold_run,$(BUILD_ROOT)/$(LEVEL)/6_final.v,$(TOP),$(BUILD_ROOT)/signoff/$(TOP)/power/instances.tsv,$(HOLD_BOUND_$(LEVEL))) \
	  --report $(CHECKS_OUT)/hold_buffers.txt

# The written netlists must pass with the counts in passes.txt, and each
# damaged netlist, power table or bound must fail with its own message. Each
# case gives its own bound, so that a small netlist can go over it.
check-hold-buffers-faults:
	@while IFS=$$'\t' read -r netlist power bound expect; do \
	  out=$$($(call hold_run,$(HOLD_CASES)/$$netlist,hold_case,$(HOLD_CASES)/$$power,$$bound) 2>&1) || \
	    { echo "hold buffer check failed $$netlist with $$power: $$out"; exit 1; }; \
	  grep -qxF "$$expect" <<< "$$out" || { echo "hold buffer check counted $$netlist otherwise: $$out"; exit 1; }; \
	  echo "passed $$netlist (bound $$bound): $$expect"; \
	done < $(HOLD_CASES)/passes.txt
	@while IFS=$$'\t' read -r netlist power bound expect; do \
	  if out=$$($(call hold_run,$(HOLD_CASES)/$$netlist,hold_case,$(HOLD_CASES)/$$power,$$bound) 2>&1); then \
	    echo "hold buffer check passed the damaged input $$netlist with $$power, bound $$bound"; exit 1; fi; \
	  grep -qF "$$expect" <<< "$$out" || { echo "hold buffer check failed $$netlist with $$power for another reason: $$out"; exit 1; }; \
	  echo "caught $$netlist with $$power, bound $$bound: $$(grep -m1 '^FAIL' <<< "$$out")"; \
	done < $(HOLD_CASES)/faults.txt

# STRIP FILL REPORT
# The written unit must give its total, and each damaged copy its message
STRIP_CASES = tests/cases/strip_fill

.PHONY: check-strip-fill-faults
check-strip-fill-faults:
	@while IFS=$$'\t' read -r def lef expect; do \
	  out=$$($(call strip_run,$(STRIP_CASES)/$$def,$(STRIP_CASES)/$$lef) 2>&1) || \
	    { echo "strip fill failed $$def with $$lef: $$out"; exit 1; }; \
	  grep -qxF "$$expect" <<< "$$out" || { echo "strip fill measured $$def otherwise: $$out"; exit 1; }; \
	  echo "passed $$def: $$expect"; \
	done < $(STRIP_CASES)/passes.txt
	@while IFS=$$'\t' read -r def lef expect; do \
	  if out=$$($(call strip_run,$(STRIP_CASES)/$$def,$(STRIP_CASES)/$$lef) 2>&1); then \
	    echo "strip fill passed the damaged input $$def with $$lef"; exit 1; fi; \
	  grep -qxF "$$expect" <<< "$$out" || { echo "strip fill failed $$def with $$lef for another reason: $$out"; exit 1; }; \
	  echo "caught $$def with $$lef: $$expect"; \
	done < $(STRIP_CASES)/faults.txt

# POWER BREAKDOWN
# A signed-off level's power by group and by cell class, from its sign-off
# run and finished netlist. The unit counts each tile at the tile run's
# figure and each SRAM with the adder of its type from the limits.
POWER_SIGNOFF ?= $(BUILD_ROOT)/signoff/$(TOP)
POWER_NETLIST ?= $(BUILD_ROOT)/$(LEVEL)/6_final.v
POWER_OUT ?= $(CHECKS_OUT)/power_breakdown.txt
POWER_SOURCE ?=
POWER_TILE_lrf_unit = --tile-report $(BUILD_ROOT)/signoff/lrf_tile/report.json --limits signoff/lrf_unit.limits.toml
POWER_CASES = tests/cases/power
power_case = python3 checks/power_breakdown.py --signoff $(POWER_CASES)/$$case --netlist $(POWER_CASES)/$$netlist \
  $$([ "$$tile" = - ] || echo --tile-report $(POWER_CASES)/$$tile) $$([ "$$limits" = - ] || echo --limits $$limits)

.PHONY: check-power check-power-breakdown-faults
check-power:
	python3 checks/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) $(POWER_TILE_$(LEVEL)) \
	  $(if $(POWER_SOURCE),--source "$(POWER_SOURCE)") --out $(POWER_OUT)

# The cut-down cases must pass with the lines in passes.txt, and each damaged
# or missing input must fail with the line that faults.txt gives
check-power-breakdown-faults:
	@while IFS=$$'\t' read -r case netlist tile limits expect; do \
	  out=$$($(power_case) 2>&1) || { echo "power breakdown failed $$case: $$out"; exit 1; }; \
	  grep -qxF "$$expect" <<< "$$out" || { echo "power breakdown read $$case otherwise: $$out"; exit 1; }; \
	  echo "passed $$case: $$expect"; \
	done < $(POWER_CASES)/passes.txt
	@while IFS=$$'\t' read -r case netlist tile limits expect; do \
	  if out=$$($(power_case) 2>&1); then \
	    echo "power breakdown passed the bad input $$case with $$netlist, $$tile, $$limits"; exit 1; fi; \
	  grep -qF "$$expect" <<< "$$out" || { echo "power breakdown failed $$case for another reason: $$out"; exit 1; }; \
	  echo "caught $$case with $$netlist, $$tile, $$limits: $$(grep -m1 -F "$$expect" <<< "$$out")"; \
	done < $(POWER_CASES)/faults.txt

# SPARE CELLS
# Spare groups of the level's finished layout: every role of the group's kind
# present, inputs on the group's tie, outputs unloaded, every placed cell
# within reach of a complete group, and the spares' share of the placed cells
# within bounds. SPARES_LAYOUT=eco lists the spares an ECO has used.
# At the unit, strip groups may serve the strips north, south and east of the
# tile rows, which hold only port and scan pin buffers, and eight spare flops
# must lie within reach of the centre of the front end's cells.
SPARE_BOUNDS_lrf_tile = --reach 20 --share 1 2
SPARE_BOUNDS_lrf_unit = --reach 40 --share 1 3 --strips lrf_tile --flops u_front_end. 8
SPARES_DEF ?= $(OUT)/6_final.def
SPARES_LAYOUT ?= base
SPARE_CASES = tests/cases/spares
SPARE_CASE_LEFS = $(filter $(PLATFORM_DIR)/lef/asap7sc7p5t_%,$(CELL_LEFS)) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
spares_run = python3 checks/spares.py --def $(1) $(2) $(addprefix --lef ,$(3))

.PHONY: check-spares check-spares-faults
check-spares:
	$(call spares_run,$(SPARES_DEF),$(SPARE_BOUNDS_$(LEVEL)) --layout $(SPARES_LAYOUT),$(CELL_LEFS)) --report $(OUT)/reports/spares.txt

# The written layouts must pass with the lines in passes.txt, and each damaged
# one must fail with the line that faults.txt gives, each with the options
# that its line gives
check-spares-faults:
	@while IFS=$$'\t' read -r layout options expect; do \
	  out=$$($(call spares_run,$(SPARE_CASES)/$$layout,$$options,$(SPARE_CASE_LEFS)) 2>&1) || \
	    { echo "spare check failed $$layout with $$options: $$out"; exit 1; }; \
	  grep -qxF "$$expect" <<< "$$out" || { echo "spare check read $$layout otherwise: $$out"; exit 1; }; \
	  echo "passed $$layout ($$options): $$expect"; \
	done < $(SPARE_CASES)/passes.txt
	@while IFS=$$'\t' read -r layout options expect; do \
	  if out=$$($(call spares_run,$(SPARE_CASES)/$$layout,$$options,$(SPARE_CASE_LEFS)) 2>&1); then \
	    echo "spare check passed the damaged layout $$layout ($$options)"; exit 1; fi; \
	  grep -qF "$$expect" <<< "$$out" || { echo "spare check failed $$layout ($$options) for another reason: $$out"; exit 1; }; \
	  echo "caught $$layout ($$options): $$(grep -m1 -F "$$expect" <<< "$$out")"; \
	done < $(SPARE_CASES)/faults.txt

# METAL-ONLY ECO
# Edited copies of the finished level, with the touched nets' wires destroyed,
# routed by the ECO stage: pins moved to nets 2 to 6 um away and to an
# unloaded output (short), the same moves with the wires kept of the nets
# that only gain a pin (join), and one pin to an unloaded output 50 um away
# (long)
ECO_LAYOUT ?= $(OUT)/6_final.odb
ECO_CHECK = $(CHECKS_OUT)/eco
eco_edit = ECO_EDIT=$(1) ECO_EDIT_DB=$(ECO_LAYOUT) ECO_EDIT_DEF=$(ECO_CHECK)/$(1).def \
  ECO_EDIT_NETS=$(ECO_CHECK)/$(1).nets $(call run_pnr,tests/cases/eco_route/edit.tcl)
eco_route = $(MAKE) --no-print-directory LEVEL=$(LEVEL) THREADS=$(THREADS) eco-route \
  ECO_DEF_IN=$(1) ECO_NETS=$(2) ECO_DEF_OUT=$(3) ECO_JOINS=$(4)

.PHONY: check-eco check-eco-faults
check-eco:
	@test -f $(ECO_LAYOUT) || { echo "FAIL ECO: no finished layout $(ECO_LAYOUT)"; exit 1; }
	@rm -rf $(ECO_CHECK) && mkdir -p $(ECO_CHECK)
	@for edit in short join long; do \
	  $(call eco_edit,$$edit) > $(ECO_CHECK)/$${edit}_edit.log 2>&1 || \
	    { tail -5 $(ECO_CHECK)/$${edit}_edit.log; exit 1; }; \
	  grep '^move' $(ECO_CHECK)/$${edit}_edit.log; \
	  $(call eco_route,$(ECO_CHECK)/$$edit.def,$(ECO_CHECK)/$$edit.nets,$(ECO_CHECK)/$${edit}_routed.def,$(ECO_CHECK)/$${edit}_joins.txt) \
	    > $(ECO_CHECK)/$$edit.log 2>&1 || { tail -5 $(ECO_CHECK)/$$edit.log; exit 1; }; \
	  cat $(ECO_CHECK)/$${edit}_routed_route.txt $(ECO_CHECK)/$${edit}_routed_db.txt; \
	  grep '^PASS' $(ECO_CHECK)/$${edit}_routed_export.txt; \
	done

# Each damaged result must fail the comparison or the database's checks, and
# each damaged input the route, with its own message; a join result whose
# kept wire moved must fail the comparison too
check-eco-faults:
	@test -f $(ECO_CHECK)/short_routed.def || { echo "FAIL ECO faults: no routed ECO, run make check-eco first"; exit 1; }
	@rm -rf $(ECO_CHECK)/faults
	python3 tests/cases/eco_route/faults.py --source $(ECO_CHECK)/short.def --result $(ECO_CHECK)/short_routed.def \
	  --nets $(ECO_CHECK)/short.nets $(addprefix --lef ,$(CELL_LEFS)) --out $(ECO_CHECK)/faults \
	  --join-source $(ECO_CHECK)/join.def --join-result $(ECO_CHECK)/join_routed.def --joins $(ECO_CHECK)/join_joins.txt
	@for fault in $(ECO_CHECK)/faults/*.def; do \
	  name=$(ECO_CHECK)/faults/$$(basename $$fault .def); \
	  if [ "$$(cat $$name.kind)" = result ]; then \
	    run="python3 flow/eco_def.py compare --source $(ECO_CHECK)/short.def --out $$fault --nets $(ECO_CHECK)/short.nets"; \
	  elif [ "$$(cat $$name.kind)" = join_result ]; then \
	    run="python3 flow/eco_def.py compare --source $(ECO_CHECK)/join.def --out $$fault --nets $(ECO_CHECK)/join.nets \
	      --joins $(ECO_CHECK)/join_routed_joins.txt"; \
	  elif [ "$$(cat $$name.kind)" = join_input ]; then \
	    run="$(call eco_route,$$fault,$(ECO_CHECK)/join.nets,$${name}_routed.def,$(ECO_CHECK)/join_joins.txt)"; \
	  elif [ "$$(cat $$name.kind)" = database ]; then \
	    run="$(MAKE) --no-print-directory LEVEL=$(LEVEL) THREADS=$(THREADS) eco-db ECO_DEF_OUT=$$fault"; \
	  else \
	    run="$(call eco_route,$$fault,$(ECO_CHECK)/short.nets,$${name}_routed.def)"; \
	  fi; \
	  if $$run > $$name.log 2>&1; then echo "ECO check passed the damaged copy $$(basename $$name)"; exit 1; fi; \
	  grep -qF "$$(cat $$name.expect)" $$name.log || \
	    { echo "ECO check failed $$(basename $$name) for another reason"; tail -5 $$name.log; exit 1; }; \
	  echo "caught $$(basename $$name): $$(grep -m1 'FAIL\|FLOW-ERROR' $$name.log)"; \
	done

# LANDING CHECKS
.PHONY: test
test:
	bash checks/ci.sh

# FLAT TIMING
# The whole unit with the tiles' netlists and parasitics, each mode and
# corner in a session of its own
FLAT_DIR = $(BUILD_ROOT)/checks/flat
FLAT_TILE_BUILD ?= $(BUILD_ROOT)/lrf_tile
FLAT_UNIT_BUILD ?= $(BUILD_ROOT)/lrf_unit
FLAT_RUN = TILE_BUILD=$(FLAT_TILE_BUILD) UNIT_BUILD=$(FLAT_UNIT_BUILD) TILES=16 \
  $(call run_pnr,checks/flat_timing.tcl)

.PHONY: check-flat check-flat-faults
check-flat:
	@mkdir -p $(FLAT_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.txt $(FLAT_RUN) \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep "^flat timing" $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done

# Cells made 40% slower must fail setup
check-flat-faults:
	@mkdir -p $(FLAT_DIR)
	@if FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORT=$(FLAT_DIR)/fault.txt FLAT_EXTRA=tests/cases/flat/late_cells.tcl \
	  $(FLAT_RUN) > $(FLAT_DIR)/fault.log 2>&1; then echo "flat timing passed 40% slower cells"; exit 1; fi
	@grep -q "CHECK-ERROR: mode func at ss: setup -" $(FLAT_DIR)/fault.log && echo "caught slow cells: $$(grep CHECK-ERROR $(FLAT_DIR)/fault.log)"

# TIMING CORRELATION
# The f_i accumulate of column 0's south tile as the tile's own report, the
# flat check and sign-off's timer read it, and the tile's register ends timed
# alone and as an instance. Sign-off's session is read from SIGNOFF_TIMING.
CORRELATION = runs/timing_correlation
CORRELATION_OUT = $(BUILD_ROOT)/checks/correlation
SIGNOFF_TIMING ?= $(BUILD_ROOT)/signoff/lrf_tile/timing/func/SS
correlation_run = CORRELATION_OUT=$(CORRELATION_OUT) $(call run_pnr,$(CORRELATION)/$(1).tcl) \
  > $(CORRELATION_OUT)/$(1)$(2).log 2>&1 || { tail -5 $(CORRELATION_OUT)/$(1)$(2).log; exit 1; }

.PHONY: timing-correlation
timing-correlation:
	@rm -rf $(CORRELATION_OUT) && mkdir -p $(CORRELATION_OUT)
	$(MAKE) -s LEVEL=lrf_tile correlation-tile
	$(MAKE) -s LEVEL=lrf_unit correlation-flat
	CORRELATION_OUT=$(CORRELATION_OUT) SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(CORRELATION)/signoff.tcl \
	  > $(CORRELATION_OUT)/signoff.log 2>&1 || { tail -5 $(CORRELATION_OUT)/signoff.log; exit 1; }
	@grep -H "slack (" $(CORRELATION_OUT)/*.txt
	@cat $(CORRELATION_OUT)/flat_tiles.txt
	python3 $(CORRELATION)/compare_ends.py $(CORRELATION_OUT)

.PHONY: correlation-tile correlation-flat
correlation-tile:
	$(call correlation_run,tile)
	for top in lrf_tile wrap; do \
	  CORRELATION_TOP=$$top TILE_BUILD=$(OUT) $(call correlation_run,ends,_$$top); \
	done

correlation-flat:
	FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORT=$(CORRELATION_OUT)/flat_func_ss.txt TILE_BUILD=$(FLAT_TILE_BUILD) \
	  UNIT_BUILD=$(FLAT_UNIT_BUILD) TILES=16 $(call correlation_run,flat)

# SIGN-OFF
# Outside CI: both levels rebuilt to GDS, the sign-off command and every own check
.PHONY: signoff release
signoff:
	bash checks/signoff.sh

# The sign-off command's release bars on the built layouts, against the
# figures that make signoff recorded
release:
	bash checks/release.sh

# ECO PATCH
# The patch engine on its written case: a base with one spare group and a
# changed netlist must give the expected edits. The same change must fail
# with the group's gates moved out of reach, and with no spares at all. With
# r1 forced its self-check must still pass, and a forced register that the
# new netlist lacks must stop it. In the unproven case a base net matches a
# new net on the patterns but not in every state: the engine must leave it
# unused, and with the patterns trusted its proof must refuse the patch.
ECO_CASES = tests/cases/eco_patch
ECO_OUT = $(BUILD_ROOT)/checks/eco_patch
eco_run = python3 flow/eco_patch.py --base $(ECO_CASES)/base.v --def $(1) --new $(ECO_CASES)/new.v \
  --lib "$(LIBS_SS)" --lef "$(CELL_LEFS)" --reach 12 --prove "$(ECO_PROVE)" --out $(2)
ECO_UNPROVEN = $(ECO_CASES)/unproven
eco_unproven_run = python3 flow/eco_patch.py --base $(ECO_UNPROVEN)/base.v --def $(ECO_UNPROVEN)/base.def \
  --new $(ECO_UNPROVEN)/new.v --lib "$(LIBS_SS)" --lef "$(CELL_LEFS)" --reach 12 --prove "$(ECO_PROVE)" --out $(1)

.PHONY: check-eco-patch
check-eco-patch:
	@rm -rf $(ECO_OUT) && mkdir -p $(ECO_OUT)
	$(call eco_run,$(ECO_CASES)/base.def,$(ECO_OUT)/good) > $(ECO_OUT)/good.log 2>&1 || { cat $(ECO_OUT)/good.log; exit 1; }
	sed -n '/^Changed endpoints/,/^$$/p' $(ECO_OUT)/good/patch.txt | diff $(ECO_CASES)/expected_changes.txt -
	diff $(ECO_CASES)/expected_edits.txt $(ECO_OUT)/good/edits.txt
	@grep '^PASS' $(ECO_OUT)/good.log
	sed -E '/- spare_g00_(inv|nand2|nor2|and2|or2|xor2|xnor2|ao21|oa21) /s/\( ([0-9]+) [0-9]+ \)/( \1 27000 )/' \
	  $(ECO_CASES)/base.def > $(ECO_OUT)/far.def
	sed '/- spare_g/d' $(ECO_CASES)/base.def > $(ECO_OUT)/nospare.def
	@for name in far nospare; do \
	  if $(call eco_run,$(ECO_OUT)/$$name.def,$(ECO_OUT)/$$name) > $(ECO_OUT)/$$name.log 2>&1; then \
	    echo "eco patch passed the bad input $$name.def"; exit 1; fi; \
	  expect=$$(cat $(ECO_CASES)/$$name.expect) && [ -n "$$expect" ] || { echo "no message to expect for $$name.def"; exit 1; }; \
	  grep -qF "$$expect" $(ECO_OUT)/$$name.log || \
	    { echo "eco patch failed $$name.def for another reason"; cat $(ECO_OUT)/$$name.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $(ECO_OUT)/$$name.log)"; \
	done
	$(call eco_run,$(ECO_CASES)/base.def,$(ECO_OUT)/forced) --force r1=1 > $(ECO_OUT)/forced.log 2>&1 || \
	  { cat $(ECO_OUT)/forced.log; exit 1; }
	@grep '^PASS' $(ECO_OUT)/forced.log
	@if $(call eco_run,$(ECO_CASES)/base.def,$(ECO_OUT)/unforced) --force r9=1 > $(ECO_OUT)/unforced.log 2>&1; then \
	  echo "eco patch forced r9, which the new netlist lacks"; exit 1; fi
	@grep -qF "$$(cat $(ECO_CASES)/force.expect)" $(ECO_OUT)/unforced.log || \
	  { echo "eco patch failed --force r9=1 for another reason"; cat $(ECO_OUT)/unforced.log; exit 1; }
	@echo "caught r9: $$(grep -m1 '^FAIL' $(ECO_OUT)/unforced.log)"
	$(call eco_unproven_run,$(ECO_OUT)/unproven) > $(ECO_OUT)/unproven.log 2>&1 || { cat $(ECO_OUT)/unproven.log; exit 1; }
	grep -qxF "$$(cat $(ECO_UNPROVEN)/left_unused.txt)" $(ECO_OUT)/unproven/patch.txt || \
	  { echo "eco patch did not leave the unproven base net unused"; cat $(ECO_OUT)/unproven/patch.txt; exit 1; }
	@grep '^PASS' $(ECO_OUT)/unproven.log
	@if $(call eco_unproven_run,$(ECO_OUT)/trusted) --trust-patterns > $(ECO_OUT)/trusted.log 2>&1; then \
	  echo "eco patch took the unproven match"; exit 1; fi
	@grep -qF "$$(cat $(ECO_UNPROVEN)/trusted.expect)" $(ECO_OUT)/trusted.log || \
	  { echo "eco patch failed the trusted patterns for another reason"; cat $(ECO_OUT)/trusted.log; exit 1; }
	@echo "caught the unproven match: $$(grep -m1 '^FAIL' $(ECO_OUT)/trusted.log)"

# GLITCH POWER
# A routed tile's power by stage at the typical corner, from the power
# workload simulated on its netlist with the SDF of its TT parasitics and
# again without delays. GLITCH_BASE, another routed tile, is run the same way
# and each merged stage of GLITCH_BUILD is held to its own.
GLITCH_BUILD ?= $(OUT)
GLITCH_LABEL ?= $(notdir $(abspath $(GLITCH_BUILD)/..))
GLITCH_BASE ?=
GLITCH_BASE_LABEL ?= $(notdir $(abspath $(GLITCH_BASE)/..))
GLITCH_OUT ?= $(BUILD_ROOT)/checks/glitch
GLITCH_MODELS = $(BUILD_ROOT)/checks/cells/asap7_timed.v
GLITCH_SCOPE = lrf_tile_tb.dut
glitch_run = python3 checks/glitch_power.py run --build $(1) --label $(2) --out $(3) --models $(GLITCH_MODELS) \
  --bench tb/lrf_tile_tb.sv --limits signoff/lrf_tile.limits.toml \
  --pnr "$(call run_pnr,checks/glitch_power.tcl)" \
  --simulate "$(call run_sim,$(3),$(3)/files.f,lrf_tile_tb)" \
  --timed="$(call sim_sdf,{sdf},$(GLITCH_SCOPE))" --untimed="$(sim_untimed)" \
  --activity="$(call sim_activity,{saif},$(GLITCH_SCOPE))" --annotation "$(SIM_SDF_SUMMARY)"

$(GLITCH_MODELS): checks/glitch_power.py
	python3 checks/glitch_power.py models --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

.PHONY: check-glitch-power check-glitch-power-faults
check-glitch-power: $(GLITCH_MODELS)
	@test "$(LEVEL)" = lrf_tile || { echo "FAIL glitch power: the check runs on lrf_tile"; exit 1; }
	@rm -rf $(GLITCH_OUT)/$(GLITCH_LABEL) && mkdir -p $(GLITCH_OUT)
	$(call glitch_run,$(GLITCH_BUILD),$(GLITCH_LABEL),$(GLITCH_OUT)/$(GLITCH_LABEL)) > $(GLITCH_OUT)/$(GLITCH_LABEL).log 2>&1 || \
	  { grep -E '^FAIL|^run|exit' $(GLITCH_OUT)/$(GLITCH_LABEL).log; exit 1; }
	@sed -n '/^group/,$$p' $(GLITCH_OUT)/$(GLITCH_LABEL)/table.txt
ifneq ($(GLITCH_BASE),)
	@rm -rf $(GLITCH_OUT)/$(GLITCH_BASE_LABEL)
	$(call glitch_run,$(GLITCH_BASE),$(GLITCH_BASE_LABEL),$(GLITCH_OUT)/$(GLITCH_BASE_LABEL)) > $(GLITCH_OUT)/$(GLITCH_BASE_LABEL).log 2>&1 || \
	  { grep -E '^FAIL|^run|exit' $(GLITCH_OUT)/$(GLITCH_BASE_LABEL).log; exit 1; }
	@sed -n '/^group/,$$p' $(GLITCH_OUT)/$(GLITCH_BASE_LABEL)/table.txt
	python3 checks/glitch_power.py decide --base $(GLITCH_OUT)/$(GLITCH_BASE_LABEL)/table.tsv \
	  --new $(GLITCH_OUT)/$(GLITCH_LABEL)/table.tsv --base-label $(GLITCH_BASE_LABEL) --new-label $(GLITCH_LABEL) \
	  --out $(GLITCH_OUT)/decisions.txt
endif

# Bad inputs made from the last good run of GLITCH_BUILD: a missing SDF, an
# SDF whose u_force cells the simulator can't find, activity without the nets
# of rank 17, a netlist without rank 17 and a power report with a line that
# can't be read. Each must fail with the message that faults.txt gives.
GLITCH_FAULTS = $(GLITCH_OUT)/faults
GLITCH_CASES = tests/cases/glitch
glitch_table = python3 checks/glitch_power.py table --spef $(GLITCH_BUILD)/6_final_tt.spef --label $(1) --out $(2) \
  --pnr "$(call run_pnr,checks/glitch_power.tcl)"

check-glitch-power-faults: $(GLITCH_MODELS)
	@test -f $(GLITCH_OUT)/$(GLITCH_LABEL)/table.tsv || \
	  { echo "FAIL glitch power faults: no run of $(GLITCH_LABEL), run make check-glitch-power first"; exit 1; }
	@rm -rf $(GLITCH_FAULTS) && mkdir -p $(GLITCH_FAULTS)
	python3 $(GLITCH_CASES)/faults.py --run $(GLITCH_OUT)/$(GLITCH_LABEL) --netlist $(GLITCH_BUILD)/6_final.v \
	  --out $(GLITCH_FAULTS)
	@while IFS=$$'\t' read -r name step expect; do \
	  run=$(GLITCH_FAULTS)/$$name; options=$$(cat $$run.args); status=0; \
	  if [ "$$step" = run ]; then \
	    $(call glitch_run,$(GLITCH_BUILD),$$name,$$run) $$options > $$run.log 2>&1 || status=$$?; \
	  else \
	    $(call glitch_table,$$name,$$run) $$(grep -q -- --netlist $$run.args || echo --netlist $(GLITCH_BUILD)/6_final.v) \
	      $$options > $$run.log 2>&1 || status=$$?; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "glitch power check passed the bad input $$name"; exit 1; fi; \
	  grep -qF "$$expect" $$run.log || { echo "glitch power check failed $$name for another reason"; tail -5 $$run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $$run.log)"; \
	done < $(GLITCH_CASES)/faults.txt
