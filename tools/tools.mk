# TOOLS
SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck
TOOL_VERSIONS := $(shell { gatesyn --version; laypnr --version; eqcheck --version; } 2>&1 | grep -v '^generated-by')

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# The unit's port budgets count from the mean clock arrival at its registers,
# so the clock tree that the layout estimate puts ahead of them gives its port
# paths no time. With the tree counted, the import checks were built for a
# port 177 ps earlier and missed by 100 ps once placed.
SYNTH_ESTIMATE_lrf_unit = -figures {latency 0}
export SYNTH_ESTIMATE = $(SYNTH_ESTIMATE_$(LEVEL))

# PLACE AND ROUTE
run_pnr = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)
export PNR_HOOKS = tools/hooks.tcl

# SIMULATION
# $(call run_sim,FOLDER,FILE_LIST,TOP), with plusargs after it. One simulation
# thread and one build thread keep a run within two cores.
SIM_TOOL = poppy
run_sim = $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps --cache $(1)/cache -f $(2) --top $(3)

# Options of a gate-level run with and without delays. $(call sim_sdf,FILE,SCOPE)
# annotates the typical values of FILE on SCOPE, and $(call sim_activity,FILE,SCOPE)
# writes the toggles of SCOPE's nets as SAIF. -sdf_port_wires also applies the
# wires to the tile's output ports, so that every INTERCONNECT entry can be
# held to be applied. It takes 2.1's tile from 23 s to 93 s with the same
# toggle counts. Timing checks only report here and are left off, because
# they cost another 33 s. With them on, neither 2.1's nor 3.0's tile had a
# violation at TT, and the toggle counts stayed the same.
sim_sdf = -sdf typ:$(2)=$(1) -sdf_port_wires +notimingchecks
sim_untimed = -nospecify
sim_activity = --activity $(1) --activity-scope $(2)
SIM_SDF_SUMMARY = python3 tools/sim_sdf_summary.py

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
INPUTS_equiv = $(OUT)/4_gplace_func.v $(OUT)/1_synth.v $(RTL_FILES) tools/tools.mk
EQ_WALL_S = 1200
EQ_DIR = $(realpath $(OUT))/eq

equiv: $(OUT)/reports/4_equiv.txt

$(OUT)/reports/4_equiv.txt: $(OUT)/stamps/equiv
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(OUT)/4_gplace_func.v $(EQ_DIR)/in/net.v
	cp -r $(OUT)/1_synth.stages $(EQ_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(OUT)/logs/4_equiv_ref.log
	{ echo "input_paths: [in/ref.v, in/net.v]"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$$(echo $(LIBS_SS) | sed 's/ /, /g')]"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee $(abspath $(OUT))/logs/4_equiv.log
	grep -v '^generated-by' $(OUT)/logs/4_equiv.log | tail -5 > $@

# ECO CONE PROOF
# The patch finder's proofs of a reused net or a patched endpoint: $(ECO_PROVE)
# FOLDER proves FOLDER/in/candidate.v equal to FOLDER/in/golden.v, cones
# without registers, and exits 0 equal, 1 different or 2 undecided.
ECO_PROVE = bash tools/prove_cones.sh '$(LIBS_SS)' $(THREADS)

# ECO PROOF
# $(call prove_eco,FOLDER,NETLIST,NEW,REPORT) proves the netlist of an edited
# layout equal to NEW, the netlist synthesized from the changed RTL, and adds
# the verdict to REPORT. The reference is NEW without its scan outputs, and
# NEW's synthesis stages guide the search where they lie beside it. The run
# starts from three ticks of reset: without it the checker found no relation
# between the spare flops and the new registers that they stand for, whose
# names differ, and gave no answer (exit 2).
define prove_eco
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v
	test ! -d $(basename $(3)).stages || cp -r $(basename $(3)).stages $(1)/in/stages
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	@{ echo "input_paths: [in/ref.v, in/net.v]"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$$(realpath $(LIBS_SS) | paste -sd , | sed 's/,/, /g')]"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 3"; \
	  test ! -d $(1)/in/stages || echo "hints: [in/stages]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: proof.log"; } > $(1)/job.yaml
	@start=$$SECONDS; status=0; cd -P $(1) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	  why=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why") or "")' report.json 2> /dev/null || true); \
	  case $$status in \
	    0) verdict="PASS metal ECO proof: the edited netlist equals the new netlist";; \
	    1) verdict="FAIL metal ECO proof: the edited netlist differs from the new netlist ($$why)";; \
	    2) verdict="FAIL metal ECO proof: undecided ($$why)";; \
	    *) verdict="FAIL metal ECO proof: the check did not run (exit $$status), see $(1)/run.log";; \
	  esac; \
	  { grep -h 'Verdict' run.log | tail -1 || true; echo "$$verdict, $$((SECONDS - start)) s"; } | tee -a $(abspath $(4)); \
	  test $$status -eq 0
endef
