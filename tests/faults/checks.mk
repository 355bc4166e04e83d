# FAULTS OF THE OWN CHECKS
# Each target feeds one check a damaged copy of the design, so every one of
# them must fail.
FAULT_DIR := $(CHECK_DIR)/faults
SLVT_LEF = $(shell echo 'source flow/settings.tcl; puts [lsearch -inline $$cell_lefs *_SL_*]' | tclsh)

.PHONY: fault-lanes-balance fault-lanes-loop fault-gating fault-vt fault-idle-power fault-scan-shift

fault-lanes-balance fault-lanes-loop: fault-lanes-%: $(CHECK_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_lanes.py $* $< $(FAULT_DIR)/lanes_$*.def
	$(call run-layout-check,scripts/lane_balance.tcl,faults/lanes_$*,CHECK_DEF=$(FAULT_DIR)/lanes_$*.def CHECK_SPEF=$(CHECK_SPEF))

fault-gating: $(CHECK_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_gating.py $< $(FAULT_DIR)/gating.def
	$(call run-layout-check,scripts/gated_share.tcl,faults/gated_share,CHECK_DEF=$(FAULT_DIR)/gating.def)

fault-vt: $(CHECK_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_vt.py $< $(FAULT_DIR)/vt.def $(SLVT_LEF)
	$(call run-layout-check,scripts/vt_share.tcl,faults/vt_share,CHECK_DEF=$(FAULT_DIR)/vt.def)

fault-idle-power: $(CHECK_DESIGN).v $(CHECK_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_gating.py $(CHECK_DESIGN).v $(FAULT_DIR)/gating.v
	python3 tests/faults/damage_gating.py $(CHECK_DESIGN).def $(FAULT_DIR)/gating.def
	python3 scripts/idle_power.py --netlist $(FAULT_DIR)/gating.v --def $(FAULT_DIR)/gating.def --spef "$(CHECK_SPEF)" \
	  --out $(FAULT_DIR)/power --simulator '$(CHECK_SIM)' --window '$(CHECK_SIM_WINDOW)' --layout '$(CHECK_LAYOUT)'

fault-scan-shift: $(SCAN_NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_scan.py $(SCAN_NETLIST) $(FAULT_DIR)/scan.v
	python3 scripts/scan_shift.py --netlist $(FAULT_DIR)/scan.v --chain-report $(CHAIN_REPORT) \
	  --sdc constraints/trsm_tile_shift.sdc --out $(FAULT_DIR)/scan --simulator '$(CHECK_SIM)'
