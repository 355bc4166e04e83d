# TILE COUNTS
# The tile counts of ctrl_status (STATUS word 1): the unit bench past the
# saturation point, the unit bench of the STATUS read that clears both counts,
# each idle case alone with and without long stalls, the same cases on counts
# clocked from the output group (must fail), the STATUS cases on a clear
# without the read (must fail), and the one-line mutants of the count logic.
COUNTS_BUILD := build/counts
COUNTS_FAULT := $(COUNTS_BUILD)/idle_fault/src

# Each idle case alone, so that each must fail on its own on the fault below.
COUNTS_IDLE_RUNS := \
	"+test=cases +cases=idle_discarded_config +seed=21" \
	"+test=cases +cases=idle_valid_config +seed=22" \
	"+test=cases +cases=idle_dropped_rhs +seed=23" \
	"+test=cases +cases=idle_discarded_config +stall=long +seed=24" \
	"+test=cases +cases=idle_valid_config +stall=long +seed=25" \
	"+test=cases +cases=idle_dropped_rhs +stall=long +seed=26" \
	"+test=cases +cases=idle_config_unread +seed=27" \
	"+test=cases +cases=idle_config_unread +stall=long +seed=28"

# The runs that must each fail on counts clocked from the output group.
# idle_valid_config is not among them: since release 1.6 the STATUS read of
# its opening clears the counts, so the CONFIG in the idle state has
# nothing left to clear and the case passes on that fault (seen on the
# fold, 2 of 8 runs). idle_config_unread, whose counts are still unread when
# the block goes quiet, takes its place.
COUNTS_IDLE_FAULT_RUNS := \
	"+test=cases +cases=idle_discarded_config +seed=21" \
	"+test=cases +cases=idle_dropped_rhs +seed=23" \
	"+test=cases +cases=idle_discarded_config +stall=long +seed=24" \
	"+test=cases +cases=idle_dropped_rhs +stall=long +seed=26" \
	"+test=cases +cases=idle_config_unread +seed=27" \
	"+test=cases +cases=idle_config_unread +stall=long +seed=28"

# The bench with the RTL of folder $(1), built into $(2). The shell lists
# the files, since a fault's copy is written by the same recipe; a build
# without the design fails.
define counts_bench
	mkdir -p $(2)
	files="$$(ls $(1)/*_pkg.sv 2>/dev/null) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$')"; \
	  echo "$$files" | grep -q 'trsm_tile\.sv' || { echo "no trsm_tile.sv in $(1)"; exit 1; }; \
	  $(SIM_VERILATE) -Mdir $(2) $$files $(SIM_MODELS) $(SIM_BENCH) > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

.PHONY: test-counts test-counts-units test-counts-idle test-counts-idle-fault test-counts-idle-fault-runs \
  test-counts-mutants test-counts-mutants-fault test-counts-read test-counts-read-fault test-counts-read-fault-runs \
  test-counts-clear-fault test-counts-clear-fault-runs

test-counts: test-counts-units test-counts-read test-counts-idle test-counts-mutants

# Both counts past 65,535 in ctrl_status alone.
test-counts-units:
	VERILATOR="$(SIM_UNIT)" bash tests/counts/run.sh

# Both counts past 65,535 in ctrl_status alone, then STATUS reads that return
# both to zero at their edge (tests/counts/status_read_tb.sv).
test-counts-read:
	VERILATOR="$(SIM_UNIT)" bash tests/counts/run_read.sh

# A read that clears the corrected count alone: the read unit bench must
# fail at a read, and says so in a verdict line.
COUNTS_READ_FAULT := $(COUNTS_BUILD)/read_fault

test-counts-read-fault:
	@rm -rf $(COUNTS_READ_FAULT); $(MAKE) --no-print-directory test-counts-read-fault-runs

test-counts-read-fault-runs:
	mkdir -p $(COUNTS_READ_FAULT)/src
	cp -r rtl $(COUNTS_READ_FAULT)/src/
	patch -s -p1 -d $(COUNTS_READ_FAULT)/src < tests/faults/read_clears_corrected_only.patch
	test "$$(grep -c 'if (count_clear) begin' $(COUNTS_READ_FAULT)/src/rtl/ctrl_status.sv)" = 1
	@VERILATOR="$(SIM_UNIT)" RTL=$(abspath $(COUNTS_READ_FAULT))/src/rtl OUT=$(abspath $(COUNTS_READ_FAULT)) \
	  bash tests/counts/run_read.sh > $(COUNTS_READ_FAULT)/run.log 2>&1; code=$$?; \
	head -n 12 $(COUNTS_READ_FAULT)/run.log; \
	if [ $$code -eq 0 ]; then echo "the read unit bench passes on a read that clears one count: the fault is missed"; exit 0; fi; \
	if grep -q '^FAIL status_counts' $(COUNTS_READ_FAULT)/run.log && grep -q '^ERROR read' $(COUNTS_READ_FAULT)/run.log; then \
	  echo "COUNT READ BENCH ON A READ THAT CLEARS ONE COUNT FAIL"; exit 1; fi; \
	echo "the read unit bench did not run to its end: see $(COUNTS_READ_FAULT)"; exit 1

# A STATUS beat that clears neither count: each STATUS case alone must fail
# on it with a wrong word 1. The target fails with a verdict line only then;
# a run that passes on the fault makes it pass, which make faults reports as
# missed.
COUNTS_CLEAR_FAULT := $(COUNTS_BUILD)/clear_fault
COUNTS_CLEAR_FAULT_RUNS := \
	"+test=cases +cases=status_spans +seed=31" \
	"+test=cases +cases=status_first +seed=32" \
	"+test=cases +cases=status_inside_drop +seed=33" \
	"+test=cases +cases=idle_status_discard +seed=35" \
	"+test=cases +cases=idle_status_drop +seed=36" \
	"+test=reset +cases=status_reset +seed=34"

test-counts-clear-fault:
	@rm -rf $(COUNTS_CLEAR_FAULT)/logs; $(MAKE) --no-print-directory test-counts-clear-fault-runs; \
	set -- $(COUNTS_CLEAR_FAULT_RUNS); runs=$$#; caught=0; \
	for log in $(COUNTS_CLEAR_FAULT)/logs/*.log; do \
	  [ -f "$$log" ] || continue; \
	  if grep -q '^BENCH FAIL' "$$log" && grep -q 'word 1 ' "$$log"; then caught=$$((caught + 1)); \
	  else echo "word 1 not found wrong by $$(basename "$$log" .log)"; fi; \
	done; \
	if [ $$caught -eq $$runs ]; then echo "STATUS CASES ON A COUNT CLEAR WITHOUT STATUS_REQUEST FAIL"; exit 1; fi; \
	if [ $$caught -eq 0 ]; then echo "the fault runs did not run: see $(COUNTS_CLEAR_FAULT)"; exit 1; fi; \
	echo "$$caught of $$runs runs find the fault: it is missed"

test-counts-clear-fault-runs:
	rm -rf $(COUNTS_CLEAR_FAULT) && mkdir -p $(COUNTS_CLEAR_FAULT)/src
	cp -r rtl $(COUNTS_CLEAR_FAULT)/src/
	patch -s -p1 -d $(COUNTS_CLEAR_FAULT)/src < tests/faults/clear_without_request.patch
	grep -q 'assign count_clear     = rst || config_apply;' $(COUNTS_CLEAR_FAULT)/src/rtl/ctrl_status.sv
	$(call counts_bench,$(COUNTS_CLEAR_FAULT)/src/rtl,$(COUNTS_CLEAR_FAULT)/obj)
	$(call sim_run_all,$(COUNTS_CLEAR_FAULT)/obj/Vtrsm_tile_tb,$(COUNTS_CLEAR_FAULT)/logs,$(COUNTS_CLEAR_FAULT_RUNS),)

FAULT_TARGETS += test-counts-read-fault test-counts-clear-fault

test-counts-idle:
	$(call counts_bench,rtl,$(COUNTS_BUILD)/idle/obj)
	$(call sim_run_all,$(COUNTS_BUILD)/idle/obj/Vtrsm_tile_tb,$(COUNTS_BUILD)/idle/logs,$(COUNTS_IDLE_RUNS),)

# The counts on the output group's gated clock: this target must fail, and
# says so in a verdict line for make faults only when every idle run ran
# and failed; a copy that does not build or a patch that does not apply
# gives no verdict.
test-counts-idle-fault:
	@rm -rf $(COUNTS_BUILD)/idle_fault/logs; $(MAKE) --no-print-directory test-counts-idle-fault-runs; \
	set -- $(COUNTS_IDLE_FAULT_RUNS); runs=$$#; caught=0; \
	for log in $(COUNTS_BUILD)/idle_fault/logs/*.log; do \
	  [ -f "$$log" ] || continue; \
	  if grep -q '^BENCH FAIL' "$$log"; then caught=$$((caught + 1)); \
	  else echo "passed on the fault: $$(basename "$$log" .log)"; fi; \
	done; \
	if [ $$caught -eq $$runs ]; then echo "IDLE CASES ON THE OUTPUT GROUP FAIL"; exit 1; fi; \
	if [ $$caught -eq 0 ]; then echo "the fault runs did not run: see $(COUNTS_BUILD)/idle_fault"; exit 1; fi; \
	echo "$$caught of $$runs runs find the fault: it is missed"

test-counts-idle-fault-runs:
	rm -rf $(COUNTS_FAULT) && mkdir -p $(COUNTS_FAULT)
	cp -r rtl $(COUNTS_FAULT)/
	patch -s -p1 -d $(COUNTS_FAULT) < tests/faults/counts_on_output_group.patch
	grep -q 'posedge count_clk' $(COUNTS_FAULT)/rtl/ctrl_status.sv
	$(call counts_bench,$(COUNTS_FAULT)/rtl,$(COUNTS_BUILD)/idle_fault/obj)
	$(call sim_run_all,$(COUNTS_BUILD)/idle_fault/obj/Vtrsm_tile_tb,$(COUNTS_BUILD)/idle_fault/logs,$(COUNTS_IDLE_FAULT_RUNS),)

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
