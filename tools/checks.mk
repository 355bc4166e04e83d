# PINNING
# The checks keep to cores of their own (CHECK_CPUS, set with the flow's
# cores in tools.mk), so they can run beside the flow.
CHECK_THREADS ?= 4
CHECK_PINNED := $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
CHECK_DIR := build/checks

# LAYOUT TOOL
CHECK_LAYOUT = $(CHECK_PINNED) laypnr -threads $(CHECK_THREADS) -exit

# Run Tcl check $(1) with log $(CHECK_DIR)/$(2).log, report
# $(CHECK_DIR)/$(2).rpt and the variable settings $(3). It passes only if
# the tool exits 0 and the last line of the log ends in PASS.
define run-layout-check
@mkdir -p $(dir $(CHECK_DIR)/$(2))
CHECK_REPORT=$(CHECK_DIR)/$(2).rpt $(3) $(CHECK_LAYOUT) $(1) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E '^([A-Z]{2,}[A-Z ]*[ :]|Error)' $(CHECK_DIR)/$(2).log; \
  [ $$status -eq 0 ] && tail -n 1 $(CHECK_DIR)/$(2).log | grep -q ' PASS$$'
endef

# SIMULATOR
# Netlists run from X with the kit's cell models and their specify blocks
# off. {top} is the bench. An activity window writes SAIF from {start_ps}
# and ends the run at {end_ps}.
CHECK_SIM = $(CHECK_PINNED) poppy sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps --top {top}
CHECK_SIM_WINDOW = --activity {file} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}
