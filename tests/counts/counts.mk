# TILE COUNTS
# The tile counts of ctrl_status (STATUS word 1): the unit bench past the
# saturation point, each idle case alone with and without long stalls, the
# same cases on counts clocked from the output group (must fail), and the
# one-line mutants of the count logic.
COUNTS_BUILD := build/counts
COUNTS_FAULT := $(COUNTS_BUILD)/idle_fault/src

# Each idle case alone, so that each must fail on its own on the fault below.
COUNTS_IDLE_RUNS := \
	"+test=cases +cases=idle_discarded_config +seed=21" \
	"+test=cases +cases=idle_valid_config +seed=22" \
	"+test=cases +cases=idle_dropped_rhs +seed=23" \
	"+test=cases +cases=idle_discarded_config +stall=long +seed=24" \
	"+test=cases +cases=idle_valid_config +stall=long +seed=25" \
	"+test=cases +cases=idle_dropped_rhs +stall=long +seed=26"

# The bench with the RTL of folder $(1), built into $(2).
define counts_bench
	mkdir -p $(2)
	$(SIM_VERILATE) -Mdir $(2) $(filter %_pkg.sv,$(wildcard $(1)/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)) \
	  $(SIM_MODELS) $(SIM_BENCH) > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

.PHONY: test-counts test-counts-units test-counts-idle test-counts-idle-fault test-counts-idle-fault-runs \
  test-counts-mutants test-counts-mutants-fault

test-counts: test-counts-units test-counts-idle test-counts-mutants

# Both counts past 65,535 in ctrl_status alone.
test-counts-units:
	VERILATOR="$(SIM_UNIT)" bash tests/counts/run.sh

test-counts-idle:
	$(call counts_bench,rtl,$(COUNTS_BUILD)/idle/obj)
	$(call sim_run_all,$(COUNTS_BUILD)/idle/obj/Vtrsm_tile_tb,$(COUNTS_BUILD)/idle/logs,$(COUNTS_IDLE_RUNS),)

# The counts on the output group's gated clock: this target must fail, and
# says so in a verdict line for make faults.
test-counts-idle-fault:
	$(MAKE) --no-print-directory test-counts-idle-fault-runs || { echo "IDLE CASES ON THE OUTPUT GROUP FAIL"; false; }

test-counts-idle-fault-runs:
	rm -rf $(COUNTS_FAULT) && mkdir -p $(COUNTS_FAULT)
	cp -r rtl $(COUNTS_FAULT)/
	patch -s -p1 -d $(COUNTS_FAULT) < tests/faults/counts_on_output_group.patch
	grep -q 'posedge count_clk' $(COUNTS_FAULT)/rtl/ctrl_status.sv
	$(call counts_bench,$(COUNTS_FAULT)/rtl,$(COUNTS_BUILD)/idle_fault/obj)
	$(call sim_run_all,$(COUNTS_BUILD)/idle_fault/obj/Vtrsm_tile_tb,$(COUNTS_BUILD)/idle_fault/logs,$(COUNTS_IDLE_RUNS),)

# One-line mutants of the count logic, each on a copy of rtl/, under the two
# count runs of the bench and the unit bench. Every mutant must be caught.
# The bench builds take one thread each.
COUNTS_MUTANTS := $(COUNTS_BUILD)/mutants
COUNTS_MUTANT_JOBS ?= 6
COUNTS_MUTANT_TOOLS = --verilate "$(SIM_VERILATE)" --unit "$(SIM_UNIT)" --period $(SIM_PERIOD_NS) --jobs $(COUNTS_MUTANT_JOBS)

test-counts-mutants: private SIM_THREADS = 1
test-counts-mutants:
	python3 tests/counts/mutants.py $(COUNTS_MUTANT_TOOLS) --out $(COUNTS_MUTANTS)

# The same run with an equivalent mutant added, which survives: this target must fail.
test-counts-mutants-fault: private SIM_THREADS = 1
test-counts-mutants-fault:
	python3 tests/counts/mutants.py $(COUNTS_MUTANT_TOOLS) --out $(COUNTS_MUTANTS)/fault --fault
