# ECO 2 TESTS
# The model, the count unit bench and the four-lane bench of the patched
# copy, the copy's release runs and mutant draw as sign-off runs them, and
# two faults that must fail. Output under build/eco2/verif.
ECO2_VERIF := build/eco2/verif

# The runs of the copy's design.json (tests.patch) that differ from the
# release's. Sign-off takes twelve runs at most, so the new cases join the
# count run of seed 11 and the long-stall run of seed 7, nb_upper joins
# nb_lower's run, and the reset run of status_reset takes the place freed.
ECO2_NEW_RUNS := \
	"+test=cases +cases=nb_lower,nb_upper +seed=1" \
	"+test=cases +cases=overflow_stall,idle_status_discard,idle_status_drop +stall=long +seed=7" \
	"+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs,status_spans,status_first,status_inside_drop,idle_status_discard,idle_status_drop +seed=11" \
	"+test=reset +cases=status_reset +seed=34"

# The release's case runs, those of the copy's design.json, the probe case
# that changed with the model, and the workload, whose tile and factor times
# must stay as they were.
ECO2_RUNS := $(SIM_CASE_RUNS) $(ECO2_NEW_RUNS) $(SIM_PROBE_RUNS) "+test=workload"
ECO2_TILE_CYCLES := 7210
ECO2_FACTOR_CYCLES := 8358

# Each new case alone, so that each must fail on its own on the clear fault.
ECO2_CLEAR_FAULT_RUNS := \
	"+test=cases +cases=status_spans +seed=31" \
	"+test=cases +cases=status_first +seed=32" \
	"+test=cases +cases=status_inside_drop +seed=33" \
	"+test=cases +cases=idle_status_discard +seed=35" \
	"+test=cases +cases=idle_status_drop +seed=36" \
	"+test=reset +cases=status_reset +seed=34"

ECO2_CLEAR_FAULT := $(ECO2_VERIF)/clear_fault
ECO2_UNITS_FAULT := $(ECO2_VERIF)/units_fault

# The bench of the copy with the RTL of folder $(1), built into $(2). The
# shell expands the file lists, since the copy is written by a prerequisite.
# The bench reads the cases of the copy beside its own folder.
define eco2_bench
	mkdir -p $(2)
	$(SIM_VERILATE) -Mdir $(2) $(1)/*.sv $(ECO2_SRC)/tb/models/*.v $(ECO2_SRC)/tb/trsm_tile_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

.PHONY: test-eco2 test-eco2-model test-eco2-units test-eco2-cases test-eco2-bench \
  test-eco2-clear-fault test-eco2-clear-fault-runs test-eco2-units-fault

test-eco2: test-eco2-model test-eco2-units test-eco2-cases test-eco2-bench

test-eco2-model: eco2-src
	python3 -m pytest -p no:cacheprovider -q $(ECO2_SRC)/tests/model

# Both counts past 65,535 in ctrl_status alone, then reads that return both
# to zero at their edge.
test-eco2-units: eco2-src
	VERILATOR="$(SIM_UNIT)" OUT=$(abspath $(ECO2_VERIF))/units bash $(ECO2)/tests/run.sh

# The copy's bench over every run of the copy's design.json, which must all
# be in ECO2_RUNS.
test-eco2-cases: eco2-src
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  missing = [run for run in runs if run not in sys.argv[2:]]; \
	  [print(f"run of {sys.argv[1]} not in ECO2_RUNS: {run}") for run in missing]; sys.exit(1 if missing else 0)' \
	  $(ECO2_SRC)/design.json $(ECO2_RUNS)
	$(call eco2_bench,$(ECO2_SRC)/rtl,$(ECO2_VERIF)/cases/obj)
	$(call sim_run_all,$(ECO2_VERIF)/cases/obj/Vtrsm_tile_tb,$(ECO2_VERIF)/cases/logs,$(ECO2_RUNS),)
	@grep -qx 'FIGURE tile_cycles $(ECO2_TILE_CYCLES)' '$(ECO2_VERIF)/cases/logs/test=workload.log' \
	  && grep -qx 'FIGURE factor_cycles $(ECO2_FACTOR_CYCLES)' '$(ECO2_VERIF)/cases/logs/test=workload.log' \
	  && echo "tile and factor load times $(ECO2_TILE_CYCLES) and $(ECO2_FACTOR_CYCLES) cycles, as in release 1.5" \
	  || { echo "ERROR: tile or factor load time not $(ECO2_TILE_CYCLES) and $(ECO2_FACTOR_CYCLES) cycles"; exit 1; }

# The release runs of the copy's design.json and the mutant draw, as
# sign-off runs them.
test-eco2-bench: eco2-src
	signoff run signoff/trsm_tile_eco2.toml --only lock,design,bench,mutants --out $(ECO2_VERIF)/bench_signoff -j $(SIM_THREADS)

# FAULTS
# A STATUS beat that clears neither count: every new case must fail on it
# with a wrong word 1. The target fails with a verdict line only then; a run
# that passes on the fault makes it pass, which make faults reports as missed.
test-eco2-clear-fault:
	@rm -rf $(ECO2_CLEAR_FAULT)/logs; $(MAKE) --no-print-directory test-eco2-clear-fault-runs; \
	set -- $(ECO2_CLEAR_FAULT_RUNS); runs=$$#; caught=0; \
	for log in $(ECO2_CLEAR_FAULT)/logs/*.log; do \
	  [ -f "$$log" ] || continue; \
	  if grep -q '^BENCH FAIL' "$$log" && grep -q 'word 1 ' "$$log"; then caught=$$((caught + 1)); \
	  else echo "word 1 not found wrong by $$(basename "$$log" .log)"; fi; \
	done; \
	if [ $$caught -eq $$runs ]; then echo "ECO 2 CASES ON A COUNT CLEAR WITHOUT STATUS_REQUEST FAIL"; exit 1; fi; \
	if [ $$caught -eq 0 ]; then echo "the fault runs did not run: see $(ECO2_CLEAR_FAULT)"; exit 1; fi; \
	echo "$$caught of $$runs runs find the fault: it is missed"

test-eco2-clear-fault-runs: eco2-src
	rm -rf $(ECO2_CLEAR_FAULT) && mkdir -p $(ECO2_CLEAR_FAULT)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_CLEAR_FAULT)/src/
	patch -s -p1 -d $(ECO2_CLEAR_FAULT)/src < $(ECO2)/faults/clear_without_request.patch
	grep -q 'assign count_clear     = rst || config_apply;' $(ECO2_CLEAR_FAULT)/src/rtl/ctrl_status.sv
	$(call eco2_bench,$(ECO2_CLEAR_FAULT)/src/rtl,$(ECO2_CLEAR_FAULT)/obj)
	$(call sim_run_all,$(ECO2_CLEAR_FAULT)/obj/Vtrsm_tile_tb,$(ECO2_CLEAR_FAULT)/logs,$(ECO2_CLEAR_FAULT_RUNS),)

# A read that clears the corrected count alone: the count unit bench must
# fail at a read, and says so in a verdict line.
test-eco2-units-fault:
	@rm -rf $(ECO2_UNITS_FAULT); $(MAKE) --no-print-directory test-eco2-units-fault-runs

.PHONY: test-eco2-units-fault-runs
test-eco2-units-fault-runs: eco2-src
	mkdir -p $(ECO2_UNITS_FAULT)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_UNITS_FAULT)/src/
	patch -s -p1 -d $(ECO2_UNITS_FAULT)/src < $(ECO2)/faults/read_clears_corrected_only.patch
	test "$$(grep -c 'if (count_clear) begin' $(ECO2_UNITS_FAULT)/src/rtl/ctrl_status.sv)" = 1
	@VERILATOR="$(SIM_UNIT)" RTL=$(abspath $(ECO2_UNITS_FAULT))/src/rtl OUT=$(abspath $(ECO2_UNITS_FAULT)) \
	  bash $(ECO2)/tests/run.sh > $(ECO2_UNITS_FAULT)/run.log 2>&1; code=$$?; \
	head -n 12 $(ECO2_UNITS_FAULT)/run.log; \
	if [ $$code -eq 0 ]; then echo "the count unit bench passes on a read that clears one count: the fault is missed"; exit 0; fi; \
	if grep -q '^FAIL status_counts' $(ECO2_UNITS_FAULT)/run.log && grep -q '^ERROR read' $(ECO2_UNITS_FAULT)/run.log; then \
	  echo "COUNT UNIT BENCH ON A READ THAT CLEARS ONE COUNT FAIL"; exit 1; fi; \
	echo "the count unit bench did not run to its end: see $(ECO2_UNITS_FAULT)"; exit 1

FAULT_TARGETS += test-eco2-clear-fault test-eco2-units-fault
