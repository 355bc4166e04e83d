# FAULTS OF THE OWN CHECKS
# Each target feeds one check a damaged copy of the design, so every one of
# them must fail.
FAULT_DIR := $(CHECK_DIR)/faults
SLVT_LEF = $(shell echo 'source flow/settings.tcl; puts [lsearch -inline $$cell_lefs *_SL_*]' | tclsh)

.PHONY: fault-lanes-balance fault-lanes-loop fault-gating fault-vt fault-idle-power fault-scan-shift fault-open-gate \
  fault-sram-test-enable fault-sram-enable fault-gate-timing fault-readback fault-lockup-wires fault-hold-buffers fault-port-delay fault-port-timing \
  fault-scan-spare fault-spare-gate fault-spares fault-gate-floor fault-scan-enable

# The spare faults need a layout with spares. The stitched global placement
# that CI checks has none, so there they take the spare stage's layout.
SPARE_DESIGN ?= $(if $(filter 5_scan_stitch,$(PLACED)),$(BUILD)/5_1_spares,$(CHECK_DESIGN))

# The moved registers of the balance fault keep their old wires in a SPEF,
# so that fault is always timed on wires estimated from the placement.
fault-lanes-balance fault-lanes-loop: fault-lanes-%: $(CHECK_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_lanes.py $* $< $(FAULT_DIR)/lanes_$*.def
	$(call run-layout-check,scripts/lane_balance.tcl,faults/lanes_$*,CHECK_DEF=$(FAULT_DIR)/lanes_$*.def CHECK_SPEF=$(if $(filter balance,$*),,$(CHECK_SPEF)))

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

# A functional flop off its chain under a spare flop's name.
fault-scan-spare: $(SCAN_NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_scan_spare.py $(SCAN_NETLIST) $(FAULT_DIR)/scan_spare.v
	python3 scripts/scan_shift.py --netlist $(FAULT_DIR)/scan_spare.v --chain-report $(CHAIN_REPORT) \
	  --sdc constraints/trsm_tile_shift.sdc --out $(FAULT_DIR)/scan_spare --report $(FAULT_DIR)/scan_spare.rpt \
	  --simulator '$(CHECK_SIM)'

# A spare gate on the free root with its enable tied high.
fault-spare-gate: $(SPARE_DESIGN).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_spare_gate.py $< $(FAULT_DIR)/spare_gate.v
	python3 scripts/clock_edges.py --netlist $(FAULT_DIR)/spare_gate.v --sdc constraints/trsm_tile_shift.sdc \
	  --out $(FAULT_DIR)/spare_edges --simulator '$(CHECK_SIM)'

# The spare group with the most registers round it taken out.
fault-spares: $(SPARE_DESIGN).def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_spares.py $< $(FAULT_DIR)/spares.def
	python3 scripts/spare_check.py --def $(FAULT_DIR)/spares.def --area-limit $(SPARE_AREA_LIMIT) --log $(SPARE_LOG) \
	  --out $(FAULT_DIR)/spares.rpt

fault-open-gate: $(CHECK_DESIGN).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_open_gate.py $< $(FAULT_DIR)/open_gate.v
	python3 scripts/clock_edges.py --netlist $(FAULT_DIR)/open_gate.v --sdc constraints/trsm_tile_shift.sdc \
	  --out $(FAULT_DIR)/edges --simulator '$(CHECK_SIM)'

# The SRAM gates' test enables tied to scan_en, as in release 1.0, or their
# AND with scan_en taken out.
fault-sram-test-enable fault-sram-enable: fault-sram-%: $(CHECK_DESIGN).v $(CHAIN_REPORT)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_sram_gate.py $* $(CHECK_DESIGN).v $(FAULT_DIR)/sram_$*.v
	python3 scripts/sram_retention.py --netlist $(FAULT_DIR)/sram_$*.v --chain-report $(CHAIN_REPORT) \
	  --func-sdc constraints/trsm_tile_func.sdc --shift-sdc constraints/trsm_tile_shift.sdc \
	  --out $(FAULT_DIR)/sram_$* --simulator '$(CHECK_SIM)'

# A lockup latch that logic reads may not become a wire for the proof.
fault-lockup-wires: $(SCAN_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_lockup.py $< $(FAULT_DIR)/lockup.v
	python3 scripts/lockup_wires.py $(FAULT_DIR)/lockup.v $(FAULT_DIR)/lockup_wires.v --cell $(SCAN_LOCKUP_CELL)

# A lockup latch read by logic is wrong behind buffers too: the option that
# the routed netlist's proof uses must fail on it.
.PHONY: fault-lockup-wires-buffers
fault-lockup-wires-buffers: $(SCAN_NETLIST)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_lockup.py $< $(FAULT_DIR)/lockup_buffers.v
	python3 scripts/lockup_wires.py $(FAULT_DIR)/lockup_buffers.v $(FAULT_DIR)/lockup_buffers_wires.v --cell $(SCAN_LOCKUP_CELL) --through-buffers

# Needs the timing tables of a sign-off run, so it stays out of the list
# below and runs by hand after make signoff.
fault-gate-timing: $(FINAL)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_hold_sram.py $< $(FAULT_DIR)/hold_sram.v
	python3 scripts/gate_timing.py --netlist $(FAULT_DIR)/hold_sram.v --timing $(SIGNOFF_TIMING) --out $(FAULT_DIR)/gate_timing.rpt

# The floor of the gate enables on tables written from the netlist: the
# check passes with 100 ps at every enable and must fail once the error
# count's gate keeps 10 ps of setup at SS. It needs no sign-off run.
fault-gate-floor: $(SPARE_DESIGN).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_gate_timing.py $< $(FAULT_DIR)/gate_floor_even
	python3 scripts/gate_timing.py --netlist $< --timing $(FAULT_DIR)/gate_floor_even --out $(FAULT_DIR)/gate_floor_even.rpt \
	  > $(FAULT_DIR)/gate_floor_even.log || { tail -3 $(FAULT_DIR)/gate_floor_even.log; echo "the undamaged tables fail: no verdict"; exit 2; }
	python3 tests/faults/damage_gate_timing.py $< $(FAULT_DIR)/gate_floor --damage
	python3 scripts/gate_timing.py --netlist $< --timing $(FAULT_DIR)/gate_floor --out $(FAULT_DIR)/gate_floor.rpt

# The port clock feeds renamed, so no register is found on one.
fault-port-timing: $(FINAL)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	sed "s/port_clock_/port_feed_/g" $< > $(FAULT_DIR)/port_timing.v
	python3 scripts/port_timing.py --netlist $(FAULT_DIR)/port_timing.v --timing $(SIGNOFF_TIMING) --out $(FAULT_DIR)/port_timing.rpt

# One SE pin left out of the SS table of mode scan_enable. The
# undamaged copy must pass first. It runs by hand after make signoff.
fault-scan-enable: $(FINAL)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_scan_enable.py $(SIGNOFF_TIMING) $(FAULT_DIR)/scan_enable_even
	python3 scripts/scan_enable_timing.py --netlist $< --timing $(FAULT_DIR)/scan_enable_even --out $(FAULT_DIR)/scan_enable_even.rpt \
	  > $(FAULT_DIR)/scan_enable_even.log || { tail -3 $(FAULT_DIR)/scan_enable_even.log; echo "the undamaged tables fail: no verdict"; exit 2; }
	python3 tests/faults/damage_scan_enable.py $(SIGNOFF_TIMING) $(FAULT_DIR)/scan_enable --damage
	python3 scripts/scan_enable_timing.py --netlist $< --timing $(FAULT_DIR)/scan_enable --out $(FAULT_DIR)/scan_enable.rpt

# Two hundred more hold buffers in front of scan inputs of the routed
# netlist. It runs by hand after make signoff, like the two around it.
fault-hold-buffers: $(FINAL)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_hold_buffers.py $< $(FAULT_DIR)/hold_buffers.v
	python3 scripts/hold_buffers.py --netlist $(FAULT_DIR)/hold_buffers.v --out $(FAULT_DIR)/hold_buffers.rpt --limits '$(HOLD_BUFFER_LIMITS)'

# Sixty hold buffers in front of the in_data port buffers of the routed
# netlist: over the in_data limit only if the delay-cell port buffers are
# counted. It runs by hand after make signoff.
fault-port-delay: $(FINAL)/$(TOP).v
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_port_delay.py $< $(FAULT_DIR)/port_delay.v
	python3 scripts/hold_buffers.py --netlist $(FAULT_DIR)/port_delay.v --out $(FAULT_DIR)/port_delay.rpt --limits '$(HOLD_BUFFER_LIMITS)'

# One out_data bit's clock-to-output at FF 6 ps later than the views give.
# The undamaged views must pass first, so that the failure is the fault's.
# Like the read-back fault it needs hand-off views and runs by hand after
# make handoff.
DROP_IN_VIEWS ?= $(HANDOFF)

.PHONY: fault-drop-in
fault-drop-in:
	rm -rf $(FAULT_DIR)/drop_in_views && mkdir -p $(FAULT_DIR)/drop_in_views
	python3 scripts/drop_in.py compare $(DROP_IN_REFERENCE) $(DROP_IN_VIEWS) --out $(FAULT_DIR)/drop_in_even.txt \
	  > $(FAULT_DIR)/drop_in_even.log || { echo "the undamaged views do not pass, see $(FAULT_DIR)/drop_in_even.txt"; exit 2; }
	for view in $(abspath $(DROP_IN_VIEWS))/*; do \
	  [ "$$view" = "$(abspath $(DROP_IN_VIEWS))/$(TOP)_FF.lib" ] || ln -s "$$view" $(FAULT_DIR)/drop_in_views/; \
	done
	python3 tests/faults/damage_liberty.py $(DROP_IN_VIEWS)/$(TOP)_FF.lib $(FAULT_DIR)/drop_in_views/$(TOP)_FF.lib
	python3 scripts/drop_in.py compare $(DROP_IN_REFERENCE) $(FAULT_DIR)/drop_in_views --out $(FAULT_DIR)/drop_in.txt

# Needs the hand-off views of a routed layout, so it also stays out of the
# list below and runs by hand after make handoff. Every view but the FF
# model is linked into the damaged folder.
fault-readback:
	rm -rf $(FAULT_DIR)/readback_views && mkdir -p $(FAULT_DIR)/readback_views
	for view in $(abspath $(READBACK_VIEWS))/*; do \
	  [ "$$view" = "$(abspath $(READBACK_VIEWS))/$(TOP)_FF.lib" ] || ln -s "$$view" $(FAULT_DIR)/readback_views/; \
	done
	python3 tests/faults/damage_readback.py $(READBACK_VIEWS)/$(TOP)_FF.lib $(FAULT_DIR)/readback_views/$(TOP)_FF.lib
	$(PINNED) python3 scripts/handoff_readback.py $(FAULT_DIR)/readback_views --out $(FAULT_DIR)/readback --sta '$(STA)'

fault-floorplan: $(BUILD)/$(PLACED).def $(BUILD)/2_scan_swap.def
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/damage_def.py $< $(FAULT_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --def $(FAULT_DIR)/floorplan.def --start $(BUILD)/2_scan_swap.def --settings flow/settings.tcl

# A fault target passes here only when its check fails with its own verdict,
# so a crash or a missing file is not taken for a catch.
FAULT_TARGETS := fault-floorplan fault-gating fault-vt fault-scan-shift fault-idle-power fault-open-gate \
  fault-sram-test-enable fault-sram-enable fault-lanes-balance fault-lanes-loop sim-reset-x-fault \
  probe-survivors-fault fault-lockup-wires fault-lockup-wires-buffers test-lane-fault prove-lane-fault prove-lane-held-fault \
  test-counts-idle-fault test-counts-mutants-fault fault-scan-spare fault-spare-gate fault-spares fault-gate-floor
FAULT_VERDICTS := ^ERROR|^BENCH FAIL|^FAIL fma_lane| FAILED(: |$$)| FAIL$$

.PHONY: fault-floorplan faults
faults:
	@mkdir -p $(FAULT_DIR); caught=0; missed=0; \
	for target in $(FAULT_TARGETS); do \
	  log=$(FAULT_DIR)/$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	    missed=$$((missed + 1)); echo "MISSED  $$target: the check passed on a damaged input"; \
	  elif grep -q -E '$(FAULT_VERDICTS)' $$log; then \
	    caught=$$((caught + 1)); echo "CAUGHT  $$target: $$(grep -m 1 -E '$(FAULT_VERDICTS)' $$log | cut -c 1-120)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED  $$target: failed without a verdict, see $$log"; \
	  fi; \
	done; echo "$$caught passed, $$missed failed"; [ $$missed -eq 0 ]
