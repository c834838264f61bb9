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

# A patch that needs fuzz was written against other sources, so it is refused.
# A refused copy is removed, so that nobody takes it for the trial.
	@patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --dry-run < $(ECO_TRIAL)/trial.patch > $(ECO_COPY).patch.log 2>&1 || \
	  { cat $(ECO_COPY).patch.log; rm -rf $(ECO_COPY); echo "FAIL eco copy: $(ECO_TRIAL)/trial.patch does not apply"; exit 1; }
	patch -d $(ECO_COPY) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_TRIAL)/trial.patch

# The vectors come from the patched model. A trial that changes none of them
# is refused, because no bench could tell its RTL from the base.
	cd $(ECO_COPY) && python3 tests/gen_cases.py
	@diff -rq tests/cases $(ECO_COPY)/tests/cases > $(ECO_COPY).vectors.txt || test $$? -eq 1
	@changed=$$(sed -n 's|^Files tests/cases/\([^ ]*\) and .*|\1|p' $(ECO_COPY).vectors.txt); \
	  test -n "$$changed" || { rm -rf $(ECO_COPY); echo "FAIL eco copy: the trial changes no vector"; exit 1; }; \
	  echo "vectors changed by $(TRIAL):" $$changed
	@ls $(ECO_TRIAL)/*.toml > /dev/null 2>&1 || { echo "FAIL eco copy: no sign-off configuration in $(ECO_TRIAL)"; exit 1; }
	cp $(ECO_TRIAL)/*.toml $(ECO_COPY)/signoff/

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
