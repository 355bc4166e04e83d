# ECO 1 TESTS
ECO1_VERIF := build/eco1/verif
ECO1_FAULT := $(ECO1_VERIF)/idle_fault/src

# Each idle case alone, so that each must fail on its own on the fault below.
ECO1_IDLE_RUNS := \
	"+test=cases +cases=idle_discarded_config +seed=21" \
	"+test=cases +cases=idle_valid_config +seed=22" \
	"+test=cases +cases=idle_dropped_rhs +seed=23" \
	"+test=cases +cases=idle_discarded_config +stall=long +seed=24" \
	"+test=cases +cases=idle_valid_config +stall=long +seed=25" \
	"+test=cases +cases=idle_dropped_rhs +stall=long +seed=26"

# The bench of the copy with the RTL of folder $(1), built into $(2). The
# shell expands the file lists, since the copy is written by a prerequisite.
# The bench reads the cases of the copy beside its own folder.
define eco1_bench
	mkdir -p $(2)
	$(SIM_VERILATE) -Mdir $(2) $(1)/*.sv $(ECO1_SRC)/tb/models/*.v $(ECO1_SRC)/tb/trsm_tile_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

.PHONY: test-eco1 test-eco1-model test-eco1-units test-eco1-bench test-eco1-idle test-eco1-idle-fault

test-eco1: test-eco1-model test-eco1-units test-eco1-bench test-eco1-idle test-eco1-mutants test-eco1-probes

test-eco1-model: eco1-src
	python3 -m pytest -p no:cacheprovider -q $(ECO1_SRC)/tests/model

# Both counts past 65,535 in ctrl_status alone.
test-eco1-units: eco1-src
	VERILATOR="$(SIM_UNIT)" bash $(ECO1)/tests/run.sh

# The release runs of the copy's design.json and the mutant draw, as
# sign-off runs them.
test-eco1-bench: eco1-src
	signoff run signoff/trsm_tile_eco1.toml --only lock,design,bench,mutants --out $(ECO1_VERIF)/bench_signoff -j $(SIM_THREADS)

test-eco1-idle: eco1-src
	$(call eco1_bench,$(ECO1_SRC)/rtl,$(ECO1_VERIF)/idle/obj)
	$(call sim_run_all,$(ECO1_VERIF)/idle/obj/Vtrsm_tile_tb,$(ECO1_VERIF)/idle/logs,$(ECO1_IDLE_RUNS),)

# The counts on the output group's gated clock: this target must fail, and
# says so in a verdict line for make faults.
test-eco1-idle-fault:
	$(MAKE) --no-print-directory test-eco1-idle-fault-runs || { echo "IDLE CASES ON THE OUTPUT GROUP FAIL"; false; }

.PHONY: test-eco1-idle-fault-runs
test-eco1-idle-fault-runs: eco1-src
	rm -rf $(ECO1_FAULT) && mkdir -p $(ECO1_FAULT)
	cp -r $(ECO1_SRC)/rtl $(ECO1_FAULT)/
	patch -s -p1 -d $(ECO1_FAULT) < $(ECO1)/faults/counts_on_output_group.patch
	grep -q 'posedge count_clk' $(ECO1_FAULT)/rtl/ctrl_status.sv
	$(call eco1_bench,$(ECO1_FAULT)/rtl,$(ECO1_VERIF)/idle_fault/obj)
	$(call sim_run_all,$(ECO1_VERIF)/idle_fault/obj/Vtrsm_tile_tb,$(ECO1_VERIF)/idle_fault/logs,$(ECO1_IDLE_RUNS),)

# The ECO's tests join the README's test command, and its idle fault the
# faults of the own checks.
test: test-eco1
FAULT_TARGETS += test-eco1-idle-fault test-eco1-mutants-fault

# TILE COUNT MUTANTS
# One-line mutants of the count logic, each on a copy of the patched RTL,
# under the two count runs of the copy's bench and the unit bench. Every
# mutant must be caught. The bench builds take one thread each.
ECO1_MUTANTS := $(ECO1_VERIF)/count_mutants
ECO1_MUTANT_JOBS ?= 6
ECO1_MUTANT_TOOLS = --verilate "$(SIM_VERILATE)" --unit "$(SIM_UNIT)" --period $(SIM_PERIOD_NS) --jobs $(ECO1_MUTANT_JOBS)

.PHONY: test-eco1-mutants test-eco1-mutants-fault

test-eco1-mutants: private SIM_THREADS = 1
test-eco1-mutants: eco1-src
	python3 $(ECO1)/tests/mutants.py $(ECO1_MUTANT_TOOLS) --out $(ECO1_MUTANTS)

# The same run with an equivalent mutant added, which survives: this target must fail.
test-eco1-mutants-fault: private SIM_THREADS = 1
test-eco1-mutants-fault: eco1-src
	python3 $(ECO1)/tests/mutants.py $(ECO1_MUTANT_TOOLS) --out $(ECO1_MUTANTS)/fault --fault

# A lockup latch read by logic is wrong behind buffers too: the option that
# the routed ECO netlist's proof uses must fail on it.
.PHONY: fault-lockup-wires-buffers
fault-lockup-wires-buffers: $(SCAN_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_lockup.py $< $(FAULT_DIR)/lockup_buffers.v
	python3 scripts/lockup_wires.py $(FAULT_DIR)/lockup_buffers.v $(FAULT_DIR)/lockup_buffers_wires.v --cell $(SCAN_LOCKUP_CELL) --through-buffers

FAULT_TARGETS += fault-lockup-wires-buffers

# The probes of the sign-off draw's survivors, which are release 1.3's, on
# the patched copy with its own bench and cases.
.PHONY: test-eco1-probes
test-eco1-probes: eco1-src
	VERILATOR="$(SIM_UNIT)" python3 $(ECO1_SRC)/tests/probes/survivors.py --out $(abspath $(ECO1_VERIF))/probe_survivors

# The proofs of the two survivors that change no output, on the patched
# copy. About seven minutes, outside make test as for the frozen design.
.PHONY: prove-eco1-survivors
prove-eco1-survivors: eco1-src
	OUT=$(abspath $(ECO1_VERIF))/formal bash $(ECO1_SRC)/tests/formal/run.sh
