# ECO TRIALS
# A trial is a patch of the RTL and the model, with its sign-off
# configurations, in tests/cases/eco/TRIAL. make eco-copy TRIAL=NAME tries it
# in a copy of the tracked files under build/eco/NAME, which has a build
# folder of its own, so the working tree and its build are never touched.
TRIAL ?=
ECO_TRIAL = tests/cases/eco/$(TRIAL)
ECO_COPY = $(BUILD_ROOT)/eco/$(TRIAL)

.PHONY: eco-copy eco-copy-faults

eco-copy:
	@test -n "$(TRIAL)" || { echo "FAIL eco copy: no TRIAL given"; exit 1; }
	@test -f $(ECO_TRIAL)/trial.patch || { echo "FAIL eco copy: no $(ECO_TRIAL)/trial.patch"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/build
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_COPY)

# A patch that needs fuzz was written against other sources, so it is refused,
# and the copy is removed so that no stale copy stays behind
	@patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --dry-run < $(ECO_TRIAL)/trial.patch > $(ECO_COPY).patch.log 2>&1 || \
	  { cat $(ECO_COPY).patch.log; rm -rf $(ECO_COPY); echo "FAIL eco copy: $(ECO_TRIAL)/trial.patch does not apply"; exit 1; }
	patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_TRIAL)/trial.patch
	cp $(ECO_TRIAL)/*.toml $(ECO_COPY)/signoff/

# The vectors come from the patched model. A trial that changes none of them
# is refused, because no bench could tell its RTL from the base.
	cd $(ECO_COPY) && python3 tests/gen_cases.py
	@changed=$$(diff -rq tests/cases $(ECO_COPY)/tests/cases | sed -n 's|^Files tests/cases/\([^ ]*\) and .*|\1|p'); \
	  test -n "$$changed" || { echo "FAIL eco copy: the trial changes no vector"; exit 1; }; \
	  echo "vectors changed by $(TRIAL):" $$changed

# A patch written against other sources must stop the copy
eco-copy-faults:
	@if $(MAKE) --no-print-directory eco-copy TRIAL=stale_trial > $(BUILD_ROOT)/eco-copy-faults.log 2>&1; then \
	  echo "eco copy applied the stale patch"; exit 1; fi
	@grep -qF "FAIL eco copy: tests/cases/eco/stale_trial/trial.patch does not apply" $(BUILD_ROOT)/eco-copy-faults.log || \
	  { echo "eco copy failed the stale patch for another reason"; cat $(BUILD_ROOT)/eco-copy-faults.log; exit 1; }
	@test ! -e $(BUILD_ROOT)/eco/stale_trial || { echo "eco copy left the stale copy behind"; exit 1; }
	@echo "caught stale_trial: $$(grep -m1 '^FAIL' $(BUILD_ROOT)/eco-copy-faults.log)"
