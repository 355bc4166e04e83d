# PINNING
# Thread counts stay fixed, so runs repeat. The flow takes the first eight
# allowed cores and the checks the next four; with fewer than twelve cores
# nothing is pinned.
THREADS ?= 8
ALLOWED_CPUS := $(shell python3 -c 'import os; print(" ".join(map(str, sorted(os.sched_getaffinity(0)))))')
ifeq ($(word 12,$(ALLOWED_CPUS)),)
CPUS ?=
CHECK_CPUS ?=
else
CPUS ?= $(shell echo $(wordlist 1,8,$(ALLOWED_CPUS)) | tr ' ' ,)
CHECK_CPUS ?= $(shell echo $(wordlist 9,12,$(ALLOWED_CPUS)) | tr ' ' ,)
endif
PINNED := $(if $(CPUS),taskset -c $(CPUS))

# SYNTHESIS
# Arguments of the script: output folder, top, SDC, RTL files.
SYNTH_TOOL := gatesyn
define run-synthesis
mkdir -p $(SYNTH_DIR)
$(PINNED) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# LAYOUT
PNR_TOOL := laypnr
# Commands and options of the layout tool's own, sourced by the flow's
# set_wire_values.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export FLOW_HOOKS := $(abspath $(LAYOUT_HOOKS))
# The Makefile gives the stage's script (stage_script), log name (stage_log)
# and any variables of its own (stage_env).
define run-stage
mkdir -p $(BUILD)/logs
$(stage_env) $(PINNED) $(PNR_TOOL) -threads $(THREADS) -exit $(stage_script) > $(BUILD)/logs/$(stage_log).log 2>&1 || (grep -E 'STAGE|ERROR|Error' $(BUILD)/logs/$(stage_log).log | tail -20; false)
grep -E '^(STAGE|FLOORPLAN|GRID|SCAN|SPARE|VT|CLOCK|ROUTE|ECO|FINAL|worst slack|tns)' $(BUILD)/logs/$(stage_log).log
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs are taken off both sides (a routed netlist keeps them as inner
# wires) and scan_en is held low. The scan
# chains' lockup latches become wires in the netlist's copy, since with
# them the checker gave no answer (exit 2); with scan_en low they feed only
# scan inputs that no flop selects, which scripts/lockup_wires.py checks.
SCAN_LOCKUP_CELL = $(shell echo 'source flow/settings.tcl; puts $$scan_lockup_cell' | tclsh)
EQUIV_TOOL := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [corner_libs SS]' | tclsh)
define run-equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
python3 scripts/lockup_wires.py $(EQUIV_NETLIST) $(EQUIV_DIR)/lockup_wires.v --cell $(SCAN_LOCKUP_CELL) $(LOCKUP_FLAGS)
perl -0pe 's/,\s*scan_out\)/)/; s/^(\s*)output \[15:0\] scan_out;\n/$$1wire [15:0] scan_out_cut;\n/m; s/^\s*assign scan_out\[\d+\] = [^;]*;\n//mg; s/\bscan_out\[/scan_out_cut[/g' $(EQUIV_DIR)/lockup_wires.v > $(EQUIV_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(TOP)" \
  "verilog_design2_top: $(TOP)" \
  "liberty_files: [$(shell printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 1800" \
  "threads: $(THREADS)" \
  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(PINNED) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 $(EQUIV_DIR)/equiv.log; exit $$status
endef

# SIMULATION
SIM_TOOL := poppy
