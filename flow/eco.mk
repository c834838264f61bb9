# ECO TRIALS
# A trial is a patch of the RTL and the model, with its sign-off
# configurations, in tests/cases/eco/TRIAL. make eco-copy TRIAL=NAME tries it
# in a copy of the tracked files under build/eco/NAME, which has a build
# folder of its own, so the working tree and its build are never touched.
TRIAL ?=
ECO_SOURCE ?= tests/cases/eco/$(TRIAL)
ECO_COPY = $(BUILD_ROOT)/eco/$(TRIAL)
ECO_PATCHES = $(sort $(wildcard $(ECO_SOURCE)/*.patch))

.PHONY: eco-copy eco-copy-faults

eco-copy:
	@test -n "$(TRIAL)" || { echo "FAIL eco copy: no TRIAL given"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "FAIL eco copy: no patch in $(ECO_SOURCE)"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/build
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_COPY)

# A patch that needs fuzz was written against other sources, so it is refused.
# A refused copy is removed, so that nobody takes it for the trial.
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --dry-run < $$patch > $(ECO_COPY).patch.log 2>&1 || \
	    { cat $(ECO_COPY).patch.log; rm -rf $(ECO_COPY); echo "FAIL eco copy: $$patch does not apply"; exit 1; }; \
	  patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done

# The vectors come from the patched model. A trial that changes none of them
# is refused, because no bench could tell its RTL from the base.
	cd $(ECO_COPY) && python3 tests/gen_cases.py
	@diff -rq tests/cases $(ECO_COPY)/tests/cases > $(ECO_COPY).vectors.txt || test $$? -eq 1
	@changed=$$(sed -n 's|^Files tests/cases/\([^ ]*\) and .*|\1|p; s|^Only in $(ECO_COPY)/tests/cases/*\([^:]*\): \(.*\)|\1/\2|p' $(ECO_COPY).vectors.txt); \
	  test -n "$$changed" || { rm -rf $(ECO_COPY); echo "FAIL eco copy: the trial changes no vector"; exit 1; }; \
	  echo "vectors changed by $(TRIAL):" $$changed
	@ls $(ECO_SOURCE)/*.toml > /dev/null 2>&1 || { echo "FAIL eco copy: no sign-off configuration in $(ECO_SOURCE)"; exit 1; }
	cp $(ECO_SOURCE)/*.toml $(ECO_COPY)/signoff/
	test ! -f $(ECO_SOURCE)/pending || cat $(ECO_SOURCE)/pending >> $(ECO_COPY)/signoff/pending

# A patch written against other sources, and a trial that moves no vector,
# must each stop the copy with its own message
ECO_FAULTS = "stale_trial|tests/cases/eco/stale_trial/trial.patch does not apply" \
  "silent_trial|the trial changes no vector"

eco-copy-faults:
	@for fault in $(ECO_FAULTS); do \
	  IFS='|' read -r name expect <<< "$$fault"; \
	  log=$(BUILD_ROOT)/eco/$$name.log; mkdir -p $(BUILD_ROOT)/eco; \
	  if $(MAKE) --no-print-directory eco-copy TRIAL=$$name > $$log 2>&1; then \
	    echo "eco copy passed the bad trial $$name"; exit 1; fi; \
	  grep -qF "FAIL eco copy: $$expect" $$log || \
	    { echo "eco copy failed $$name for another reason"; cat $$log; exit 1; }; \
	  echo "caught $$name: $$(grep -m1 '^FAIL' $$log)"; \
	done
	@for name in stale_trial silent_trial; do \
	  test ! -e $(BUILD_ROOT)/eco/$$name || { echo "eco copy left the copy of $$name behind"; exit 1; }; \
	done

# TRIAL RUN
# make eco-trial TRIAL=NAME carries a trial out on the finished levels of this
# build. The copy takes them as its base, synthesizes the changed RTL, runs
# the metal-only ECO stage into build/ECO, runs the scan and spare checks on
# the ECO's netlist and layout, and signs the ECO off with the trial's own
# configuration. A trial of the tile is also seen from the unit: the base
# unit, unchanged, with the ECO tile's views and GDS.
ECO_TRIAL_LEVEL = $(if $(findstring unit,$(TRIAL)),lrf_unit,lrf_tile)
ECO_TRIAL_NAME = $(subst _trial,-trial,$(TRIAL))
# The copy builds in its own build folder, whatever BUILD_ROOT this build has
ECO_TRIAL_MAKE = $(MAKE) --no-print-directory -C $(ECO_COPY) THREADS=$(THREADS) BUILD_ROOT=build
# Sign-off jobs of a trial, pinned so that a trial beside other runs keeps to
# its share of the cores
ECO_SIGNOFF_JOBS ?= 6
# ECO_RECORD=--record writes the trials' figures into the copy's run table
ECO_RECORD ?=

.PHONY: eco-trial
eco-trial:
	@for level in lrf_tile lrf_unit; do \
	  test -f $(BUILD_ROOT)/$$level/6_final.odb || { echo "FAIL eco trial: no finished $$level in $(BUILD_ROOT)"; exit 1; }; done
	$(MAKE) --no-print-directory eco-copy TRIAL=$(TRIAL)
	mkdir -p $(ECO_COPY)/build/base
	cp -r $(BUILD_ROOT)/lrf_tile $(BUILD_ROOT)/lrf_unit $(ECO_COPY)/build/base/
# The unit's trial synthesizes against the base tile's views, which the
# copy takes with their stamps, so that make finds them up to date
	test $(ECO_TRIAL_LEVEL) = lrf_tile || cp -r $(BUILD_ROOT)/lrf_tile $(ECO_COPY)/build/
# The unit's levels check wants the tile's own passing run on the same GDS
	test $(ECO_TRIAL_LEVEL) = lrf_tile || { mkdir -p $(ECO_COPY)/build/signoff && \
	  cp -r $(BUILD_ROOT)/signoff/lrf_tile $(ECO_COPY)/build/signoff/; }
	$(ECO_TRIAL_MAKE) LEVEL=$(ECO_TRIAL_LEVEL) synth
	$(ECO_TRIAL_MAKE) LEVEL=$(ECO_TRIAL_LEVEL) metal-eco ECO_BASE_DIR=build/base/$(ECO_TRIAL_LEVEL) \
	  ECO_NEW=build/$(ECO_TRIAL_LEVEL)/1_synth.v ECO_DIR=build/ECO
# The frozen check holds the layers that the ECO left alone
	sed -i "s/^layers = .*/layers = $$(cat $(ECO_COPY)/build/ECO/held_layers.txt)/" $(ECO_COPY)/signoff/$(TRIAL).toml
	grep '^layers' $(ECO_COPY)/signoff/$(TRIAL).toml
	$(ECO_TRIAL_MAKE) LEVEL=$(ECO_TRIAL_LEVEL) check-scan LEVEL_NETLIST=build/ECO/6_final.v \
	  BLOCK_NETLISTS=build/base/lrf_tile/6_final.v
	$(ECO_TRIAL_MAKE) LEVEL=$(ECO_TRIAL_LEVEL) check-spares SPARES_DEF=build/ECO/6_final.def SPARES_LAYOUT=eco \
	  OUT=build/ECO
	cd $(ECO_COPY) && signoff run signoff/$(TRIAL).toml -j $(ECO_SIGNOFF_JOBS) --out build/signoff/$(ECO_TRIAL_NAME) $(ECO_RECORD) \
	  > build/signoff_$(TRIAL).log 2>&1 || true
	tail -3 $(ECO_COPY)/build/signoff_$(TRIAL).log
	test $(ECO_TRIAL_LEVEL) = lrf_unit || $(MAKE) --no-print-directory eco-trial-unit TRIAL=$(TRIAL)

# The base unit with the ECO tile: its DEF as it was, its GDS merged again
# with the ECO tile's GDS, and flat timing with the ECO tile's netlist and
# parasitics
eco-trial-unit:
	mkdir -p $(ECO_COPY)/build/ECO/lrf_unit
	cp $(ECO_COPY)/build/base/lrf_unit/6_final.def $(ECO_COPY)/build/ECO/lrf_unit/
	$(ECO_TRIAL_MAKE) LEVEL=lrf_unit TILE_VIEW_DIR=build/ECO/views TILE_GDS=build/ECO/6_final.gds eco-restream \
	  RESTREAM_DEF=build/ECO/lrf_unit/6_final.def
	cd $(ECO_COPY) && python3 flow/eco_def.py compare --source build/base/lrf_unit/6_final.def \
	  --out build/ECO/lrf_unit/6_final.def | tee build/ECO/lrf_unit/held.txt
	$(ECO_TRIAL_MAKE) LEVEL=lrf_unit check-flat FLAT_TILE_BUILD=build/ECO FLAT_UNIT_BUILD=build/base/lrf_unit
	cd $(ECO_COPY) && signoff run signoff/lrf_unit_tile_trial.toml -j $(ECO_SIGNOFF_JOBS) --out build/signoff/lrf_unit-tile_trial $(ECO_RECORD) \
	  > build/signoff_lrf_unit_tile_trial.log 2>&1 || true
	tail -3 $(ECO_COPY)/build/signoff_lrf_unit_tile_trial.log

# A level's DEF streamed again with the cells' and blocks' GDS of the settings
.PHONY: eco-restream
eco-restream:
	klayout -zz -rd def_file=$(RESTREAM_DEF) -rd gds_file=$(basename $(RESTREAM_DEF)).gds -r flow/gds.py \
	  2>&1 | tee $(basename $(RESTREAM_DEF))_gds.log

# Each bad list of edits must stop the ECO stage on the finished tile with
# its own message
ECO_APPLY_CASES = tests/cases/eco_apply

.PHONY: check-eco-apply-faults
check-eco-apply-faults:
	@test -f $(OUT)/6_final.odb || { echo "FAIL ECO apply faults: no finished $(LEVEL)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/eco_apply
	@while IFS=$$'\t' read -r edits expect; do \
	  log=$(CHECKS_OUT)/eco_apply/$${edits%.txt}.log; \
	  if ECO_BASE_DB=$(OUT)/6_final.odb ECO_EDITS=$(ECO_APPLY_CASES)/$$edits \
	    ECO_DEF_IN=$(CHECKS_OUT)/eco_apply/edited.def ECO_NETS=$(CHECKS_OUT)/eco_apply/touched.txt \
	    $(call run_pnr,flow/eco_apply.tcl) > $$log 2>&1; then \
	    echo "the ECO stage took the bad edits $$edits"; exit 1; fi; \
	  grep -qF "$$expect" $$log || { echo "the ECO stage stopped $$edits for another reason"; tail -3 $$log; exit 1; }; \
	  echo "caught $$edits: $$(grep -m1 'FLOW-ERROR' $$log)"; \
	done < $(ECO_APPLY_CASES)/faults.txt

# On the finished tile with a hold uncertainty of 120 ps, the first round
# must pad the port, the clock gate enables and the register D on the nets at
# the listed ports and pins, and its edits must apply to the base. The last round
# must refuse the same misses.
ECO_HOLD_CASES = tests/cases/eco_hold
eco_hold_run = STAGE_DIR=$(OUT) ECO_NETS=$(CHECKS_OUT)/eco_hold/touched.txt ECO_HOLD_EDITS=$(CHECKS_OUT)/eco_hold/edits_$(1).txt \
  ECO_ROUND=$(1) ECO_LAST_ROUND=$(ECO_LAST_ROUND) ECO_HOLD_EXTRA=$(ECO_HOLD_CASES)/hold_uncertainty.tcl \
  $(call run_pnr,flow/eco_hold.tcl) > $(CHECKS_OUT)/eco_hold/round_$(1).log 2>&1

.PHONY: check-eco-hold-faults
check-eco-hold-faults:
	@test -f $(OUT)/6_final.odb || { echo "FAIL ECO hold faults: no finished $(LEVEL)"; exit 1; }
	@rm -rf $(CHECKS_OUT)/eco_hold && mkdir -p $(CHECKS_OUT)/eco_hold
	python3 $(ECO_HOLD_CASES)/nets.py --netlist $(OUT)/6_final.v --ends $(ECO_HOLD_CASES)/ends.txt \
	  --out $(CHECKS_OUT)/eco_hold/touched.txt
	@$(call eco_hold_run,1) || { tail -3 $(CHECKS_OUT)/eco_hold/round_1.log; exit 1; }
	@for kind in port enable register; do \
	  grep -q "^ECO hold: .* ($$kind) at " $(CHECKS_OUT)/eco_hold/round_1.log || \
	    { echo "the first round padded no $$kind"; exit 1; }; \
	done
	@grep '^ECO hold' $(CHECKS_OUT)/eco_hold/round_1.log
	@ECO_BASE_DB=$(OUT)/6_final.odb ECO_EDITS=$(CHECKS_OUT)/eco_hold/edits_1.txt \
	  ECO_DEF_IN=$(CHECKS_OUT)/eco_hold/edited.def ECO_NETS=$(CHECKS_OUT)/eco_hold/touched.txt \
	  $(call run_pnr,flow/eco_apply.tcl) > $(CHECKS_OUT)/eco_hold/apply.log 2>&1 || \
	  { echo "the first round's delay cells do not apply"; tail -3 $(CHECKS_OUT)/eco_hold/apply.log; exit 1; }
	@grep '^ECO: .* touched' $(CHECKS_OUT)/eco_hold/apply.log
	@if $(call eco_hold_run,$(ECO_LAST_ROUND)); then echo "the last round took the misses"; exit 1; fi
	@grep -q "FLOW-ERROR: hold still missed after round $(ECO_LAST_ROUND)" $(CHECKS_OUT)/eco_hold/round_$(ECO_LAST_ROUND).log || \
	  { echo "the last round failed for another reason"; tail -3 $(CHECKS_OUT)/eco_hold/round_$(ECO_LAST_ROUND).log; exit 1; }
	@echo "caught the last round's misses: $$(grep -m1 FLOW-ERROR $(CHECKS_OUT)/eco_hold/round_$(ECO_LAST_ROUND).log | cut -c1-160)"

# FORCING OFF
# The written change of the unit in tests/cases/eco_force reads a state that
# random patterns never give. With the patch's forcing off and its matches
# taken on the patterns alone, the patch finder's own proof must stop the
# stage, after a self-check that passed and before anything is routed. The
# changed RTL is synthesized in a copy of the tracked files, beside a copy of
# this build's tile.
ECO_FORCE_PATCH = tests/cases/eco_force/walk_empty.patch
ECO_FORCE_COPY = $(BUILD_ROOT)/eco/walk_empty
ECO_FORCE_DIR = $(BUILD_ROOT)/checks/eco_force/off
ECO_FORCE_BASE ?= $(BUILD_ROOT)/lrf_unit
# The forcing of the checked run. The unit's own setting there must fail the
# check, since the patch then takes the empty walk and passes the proofs.
ECO_FORCE_CHECKED =

.PHONY: check-eco-force-off
check-eco-force-off:
	@test -f $(ECO_FORCE_BASE)/6_final.odb || { echo "FAIL ECO forcing: no finished unit in $(ECO_FORCE_BASE)"; exit 1; }
	@test -f $(BUILD_ROOT)/lrf_tile/6_final.odb || { echo "FAIL ECO forcing: no finished tile in $(BUILD_ROOT)"; exit 1; }
	rm -rf $(ECO_FORCE_COPY) $(ECO_FORCE_DIR) && mkdir -p $(ECO_FORCE_COPY)/build $(dir $(ECO_FORCE_DIR))
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_FORCE_COPY)
	patch -d $(ECO_FORCE_COPY) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_FORCE_PATCH)
	cp -r $(BUILD_ROOT)/lrf_tile $(ECO_FORCE_COPY)/build/
	$(MAKE) --no-print-directory -C $(ECO_FORCE_COPY) THREADS=$(THREADS) BUILD_ROOT=build LEVEL=lrf_unit synth \
	  > $(ECO_FORCE_COPY).synth.log 2>&1 || { tail -5 $(ECO_FORCE_COPY).synth.log; exit 1; }
	@start=$$SECONDS; log=$(ECO_FORCE_DIR).log; \
	if $(MAKE) --no-print-directory LEVEL=lrf_unit THREADS=$(THREADS) metal-eco ECO_FORCE_lrf_unit="$(ECO_FORCE_CHECKED)" \
	  ECO_PATCH_ARGS=--trust-patterns ECO_BASE_DIR=$(ECO_FORCE_BASE) ECO_NEW=$(ECO_FORCE_COPY)/build/lrf_unit/1_synth.v \
	  ECO_DIR=$(ECO_FORCE_DIR) > $$log 2>&1; then \
	  echo "FAIL ECO forcing: the stage passed the walk flag"; exit 1; fi; \
	grep -q 'self-check: .* match the new netlist on fresh patterns' $$log || \
	  { echo "FAIL ECO forcing: the stage stopped before the patch's self-check passed"; tail -5 $$log; exit 1; }; \
	grep -qF 'FAIL eco patch: patch not proven: D of new register u_sequencer.walk_empty' $$log || \
	  { echo "FAIL ECO forcing: the stage stopped for another reason"; tail -5 $$log; exit 1; }; \
	test ! -e $(ECO_FORCE_DIR)/edited.def || { echo "FAIL ECO forcing: the stage applied the edits before it stopped"; exit 1; }; \
	echo "caught the walk flag $(if $(ECO_FORCE_CHECKED),forced $(ECO_FORCE_CHECKED),without forcing): $$(grep -m1 '^FAIL eco patch' $$log | cut -c1-240), stage $$((SECONDS - start)) s"
