include tools/tools.mk
include tools/checks.mk

TOP := trsm_tile
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
SDC_FUNC := constraints/trsm_tile_func.sdc

# The RTL files come from design.json once it lists them.
RTL ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

.PHONY: all synth floorplan place cts route eco final gds handoff signoff signoff-inputs signoff-quick routed-picture ci-flow equiv early check-floorplan picture clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stamp holds the hash of one input and is rewritten only when the hash
# changes, so a step runs again for new content, never for a new date.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

.PRECIOUS: $(STAMPS)/%.sha
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

FORCE:

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(RTL) design.json tools/synth.tcl flow/settings.tcl $(SDC_FUNC))
	$(run-synthesis)

# LAYOUT
# One database a stage. A stage restarts from the database of the one
# before, and its script is its first input.
export FLOW_BUILD := $(BUILD)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_NETLIST := $(SYNTH_NETLIST)

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC) $(LAYOUT_HOOKS)
stage_script = $(patsubst $(STAMPS)/%.sha,%,$<)
stage_log = $(notdir $(basename $@))

$(BUILD)/1_floorplan.odb: $(call stamp,flow/floorplan.tcl $(SYNTH_NETLIST) $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/2_scan_swap.odb: $(call stamp,flow/scan_swap.tcl $(BUILD)/1_floorplan.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/3_power_grid.odb: $(call stamp,flow/power_grid.tcl $(BUILD)/2_scan_swap.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/4_global_place.odb: $(call stamp,flow/global_place.tcl $(BUILD)/3_power_grid.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/5_scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl $(BUILD)/4_global_place.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/5_1_spares.odb: $(call stamp,flow/spares.tcl $(BUILD)/5_scan_stitch.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/5_1_spares.def $(BUILD)/5_1_spares.v: $(BUILD)/5_1_spares.odb

$(BUILD)/6_detail_place.odb: $(call stamp,flow/detail_place.tcl $(BUILD)/5_1_spares.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/7_clock_tree.odb: $(call stamp,flow/clock_tree.tcl $(BUILD)/6_detail_place.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/8_global_route.odb: $(call stamp,flow/global_route.tcl $(BUILD)/7_clock_tree.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/9_detail_route.odb: $(call stamp,flow/detail_route.tcl $(BUILD)/8_global_route.odb $(FLOW_COMMON))
	$(run-stage)

# The ECO times the routed design on its extracted wires.
$(BUILD)/9_extract.spef: private stage_env = FLOW_STAGE=9_detail_route FLOW_SPEF=$(BUILD)/9_extract.spef
$(BUILD)/9_extract.spef: $(call stamp,flow/extract.tcl $(BUILD)/9_detail_route.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/10_eco.odb: private stage_env = FLOW_SPEF=$(BUILD)/9_extract.spef
$(BUILD)/10_eco.odb: $(call stamp,flow/eco.tcl $(BUILD)/9_detail_route.odb $(BUILD)/9_extract.spef $(FLOW_COMMON))
	$(run-stage)

# A second round on the first round's wires, which it routed anew.
$(BUILD)/10_extract.spef: private stage_log = 10_extract
$(BUILD)/10_extract.spef: private stage_env = FLOW_STAGE=10_eco FLOW_SPEF=$(BUILD)/10_extract.spef
$(BUILD)/10_extract.spef: $(call stamp,flow/extract.tcl $(BUILD)/10_eco.odb $(FLOW_COMMON))
	$(run-stage)

$(BUILD)/10_1_eco.odb: private stage_env = FLOW_SPEF=$(BUILD)/10_extract.spef ECO_FROM=10_eco ECO_STAGE=10_1_eco
$(BUILD)/10_1_eco.odb: $(call stamp,flow/eco.tcl $(BUILD)/10_eco.odb $(BUILD)/10_extract.spef $(FLOW_COMMON))
	$(run-stage)

# FINAL VIEWS
FINAL := $(BUILD)/final
FINAL_GDS := $(FINAL)/$(TOP).gds
CELL_GDS = $(shell echo 'source flow/settings.tcl; puts [lmap flavour $$vt_flavours {string cat $$platform_dir/gds/asap7sc7p5t_28_$${flavour}_220121a.gds}]' | tclsh)
CELL_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
PLATFORM = $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)

$(FINAL)/$(TOP).odb: private stage_log = 11_final
$(FINAL)/$(TOP).odb: $(call stamp,flow/final.tcl $(BUILD)/10_1_eco.odb $(FLOW_COMMON))
	$(run-stage)

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(FINAL)/$(TOP).spef $(FINAL)/$(TOP)_spares.rpt: $(FINAL)/$(TOP).odb

# The macros have no layout of their own and stay empty cells.
$(FINAL_GDS): $(call stamp,flow/merge_gds.py $(FINAL)/$(TOP).def)
	$(PINNED) klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd empty="fakeram" > $(BUILD)/logs/12_gds.log 2>&1 || (tail -5 $(BUILD)/logs/12_gds.log; false)
	tail -1 $(BUILD)/logs/12_gds.log

floorplan: $(BUILD)/1_floorplan.odb
ci-flow: $(BUILD)/5_1_spares.odb
place: $(BUILD)/6_detail_place.odb picture
cts: $(BUILD)/7_clock_tree.odb
route: $(BUILD)/9_detail_route.odb
eco: $(BUILD)/10_1_eco.odb
final: $(FINAL)/$(TOP).odb
gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# Each corner is written in a session of its own, from an SDC without the
# driving cells, which would count into every arc of the timing model.
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_CHECKS ?= $(CHECK_DIR)
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF)_check
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_REPORTS := stage_report.rpt idle_power_report.rpt
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _spares.rpt $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_SDCS:%=_%.sdc))
HANDOFF_INPUTS := $(HANDOFF_FINAL)/$(TOP).odb $(HANDOFF_FINAL)/$(TOP).spef
MODE_SDCS := $(HANDOFF_MODES:%=constraints/$(TOP)_%.sdc)
sdc_mode = $(firstword $(subst _, ,$*))
sdc_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_CHECK)/$(TOP)_nodrive.sdc: $(call stamp,$(SDC_FUNC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(HANDOFF)/$(TOP)_%.lib: private stage_log = 13_handoff_$*
$(HANDOFF)/$(TOP)_%.lib: private stage_env = FLOW_CORNER=$* FLOW_FINAL=$(HANDOFF_FINAL) FLOW_HANDOFF=$(HANDOFF) \
  FLOW_SDC=$(HANDOFF_CHECK)/$(TOP)_nodrive.sdc FLOW_ABSTRACT=$(HANDOFF_CHECK)/$(TOP)_abstract.lef
$(HANDOFF)/$(TOP)_%.lib: $(call stamp,flow/handoff.tcl $(HANDOFF_INPUTS) $(HANDOFF_CHECK)/$(TOP)_nodrive.sdc $(FLOW_COMMON))
	$(run-stage)

$(HANDOFF_CHECK)/$(TOP)_abstract.lef: $(HANDOFF)/$(TOP)_SS.lib
	@test -f $@ || (echo "$@ is written with the SS model: remove $< and run again"; false)

$(HANDOFF)/$(TOP).lef: scripts/handoff_lef.py $(HANDOFF_CHECK)/$(TOP)_abstract.lef
	python3 $^ --out $@

$(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v: $(HANDOFF)/%: $(HANDOFF_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_SPARES ?= $(HANDOFF_FINAL)/$(TOP)_spares.rpt

$(HANDOFF)/$(TOP)_spares.rpt: $(HANDOFF_SPARES)
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_FINAL)/$(TOP).spef
	@mkdir -p $(@D)
	cp $< $@

# STANDALONE CONSTRAINTS
# The project's port budgets count from a register chosen at run time. The
# hand-off SDC of each mode and corner states them as plain delays, and must
# give every port the slack that the project's SDC gives it.
$(HANDOFF)/$(TOP)_%.sdc: private stage_log = 13_handoff_sdc_$*
$(HANDOFF)/$(TOP)_%.sdc: private stage_env = FLOW_CORNER=$(sdc_corner) FLOW_FINAL=$(HANDOFF_FINAL) FLOW_SDC=constraints/$(TOP)_$(sdc_mode).sdc FLOW_HANDOFF_SDC=$@
$(HANDOFF)/$(TOP)_%.sdc: $(call stamp,flow/handoff_sdc.tcl $(HANDOFF_INPUTS) $(MODE_SDCS) $(FLOW_COMMON))
	$(run-stage)

$(HANDOFF_CHECK)/%_project.slack: private stage_log = 13_handoff_ports_$*_project
$(HANDOFF_CHECK)/%_project.slack: private stage_env = FLOW_CORNER=$(sdc_corner) FLOW_FINAL=$(HANDOFF_FINAL) FLOW_SDC=constraints/$(TOP)_$(sdc_mode).sdc FLOW_PORT_SLACKS=$@
$(HANDOFF_CHECK)/%_project.slack: $(call stamp,flow/handoff_ports.tcl $(HANDOFF_INPUTS) $(MODE_SDCS) $(FLOW_COMMON))
	$(run-stage)

$(HANDOFF_CHECK)/%_handoff.slack: private stage_log = 13_handoff_ports_$*_handoff
$(HANDOFF_CHECK)/%_handoff.slack: private stage_env = FLOW_CORNER=$(sdc_corner) FLOW_FINAL=$(HANDOFF_FINAL) FLOW_SDC=$(HANDOFF)/$(TOP)_$*.sdc FLOW_PORT_SLACKS=$@
$(HANDOFF_CHECK)/%_handoff.slack: $(call stamp,flow/handoff_ports.tcl $(HANDOFF_INPUTS) $(FLOW_COMMON)) $(HANDOFF)/$(TOP)_%.sdc
	$(run-stage)

.SECONDARY: $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_CHECK)/$(sdc)_project.slack $(HANDOFF_CHECK)/$(sdc)_handoff.slack)

$(HANDOFF_CHECK)/%_ports.rpt: scripts/handoff_compare_ports.py $(HANDOFF_CHECK)/%_project.slack $(HANDOFF_CHECK)/%_handoff.slack
	python3 $^ --out $@

# READ-BACK
# The model of each corner timed in a test top with a flop on every stream
# pin. It reads the views as they stand and builds none of them, so it runs
# after make handoff. READBACK_VIEWS can name another hand-off folder.
READBACK_VIEWS ?= $(HANDOFF)
READBACK_DIR ?= $(HANDOFF_CHECK)/readback
STA ?= sta

.PHONY: handoff-readback
handoff-readback:
	$(PINNED) python3 scripts/handoff_readback.py $(READBACK_VIEWS) --out $(READBACK_DIR) --sta '$(STA)'

# REPORTS
# The own checks write these from the routed design. A missing or older
# report, or one of another design, stops the hand-off.
$(HANDOFF)/%.rpt: FORCE
	@test -f $(HANDOFF_CHECKS)/$*.rpt || (echo "HANDOFF ERROR: $(HANDOFF_CHECKS)/$*.rpt is missing; run make checks CHECK_DESIGN=$(HANDOFF_FINAL)/$(TOP) CHECK_SPEF=$(HANDOFF_FINAL)/$(TOP).spef"; false)
	@test $(HANDOFF_CHECKS)/$*.rpt -nt $(HANDOFF_FINAL)/$(TOP).odb || (echo "HANDOFF ERROR: $(HANDOFF_CHECKS)/$*.rpt is older than $(HANDOFF_FINAL)/$(TOP).odb; run the checks again"; false)
	@grep -q -E '^DEF +$(HANDOFF_FINAL)/$(TOP).def$$' $(HANDOFF_CHECKS)/$*.rpt || (echo "HANDOFF ERROR: $(HANDOFF_CHECKS)/$*.rpt was not made from $(HANDOFF_FINAL)/$(TOP).def; run the checks on the routed design"; false)
	cp $(HANDOFF_CHECKS)/$*.rpt $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDCS:%=$(HANDOFF_CHECK)/%_ports.rpt) $(HANDOFF_REPORTS:%=$(HANDOFF)/%)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --checks $(HANDOFF_SDCS:%=$(HANDOFF_CHECK)/%_ports.rpt) --out $(HANDOFF)/manifest.txt \
	  $(HANDOFF_VIEWS) $(HANDOFF_REPORTS:%=$(HANDOFF)/%)
	$(MAKE) --no-print-directory handoff-lef-compare

# The LEF against release 1.7's (runs/release_1_7/trsm_tile.lef, written by
# make handoff from release 1.7's layout): outline, pins and their shapes
# must be equal; obstructions are counted.
HANDOFF_REFERENCE_LEF := runs/release_1_7/$(TOP).lef

.PHONY: handoff-lef-compare
handoff-lef-compare:
	python3 scripts/compare_lef.py $(HANDOFF_REFERENCE_LEF) $(HANDOFF)/$(TOP).lef --out $(HANDOFF)/lef_compare.txt

# The views against release 1.7's (runs/release_1_7/drop_in.csv, written by
# scripts/drop_in.py reference from release 1.7's hand-off folder): the mean
# clock arrival at the registers, the clock tree paths of clk and every clk
# arc of the stream and tc_* pins within 5 ps at FF and 10 ps at SS, so the
# chip's tree needs no rebalance. It runs after make handoff, whose views it
# reads, and is not part of it: release 1.8 misses its limits at the pins.
DROP_IN_REFERENCE := runs/release_1_7/drop_in.csv

.PHONY: handoff-drop-in
handoff-drop-in:
	python3 scripts/drop_in.py compare $(DROP_IN_REFERENCE) $(HANDOFF) --out $(HANDOFF)/drop_in.txt

# CHECKS
# The placed design that the checks read: detailed placement here, the
# stitched global placement in CI (PLACED=5_scan_stitch).
PLACED ?= 6_detail_place

EQUIV_NETLIST = $(abspath $(BUILD)/5_1_spares.v)

equiv: $(BUILD)/5_1_spares.v $(SYNTH_NETLIST)
	$(run-equivalence)

# The routed netlist with its spares, as make signoff runs it. Routing puts
# buffers behind some lockup latches, which the proof copy follows.
.PHONY: equiv-final
equiv-final: private EQUIV_NETLIST = $(abspath $(FINAL)/$(TOP).v)
equiv-final: private EQUIV_DIR = $(realpath $(BUILD))/equiv_final
equiv-final: private LOCKUP_FLAGS = --through-buffers
equiv-final: $(FINAL)/$(TOP).v $(SYNTH_NETLIST)
	$(run-equivalence)

early: $(BUILD)/$(PLACED).def
	$(PINNED) signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

check-floorplan: $(BUILD)/$(PLACED).def $(BUILD)/2_scan_swap.def
	python3 scripts/check_floorplan.py --def $< --start $(BUILD)/2_scan_swap.def --settings flow/settings.tcl

# OWN CHECKS
# Targets that sign-off does not measure. They read the placed design, or
# the routed one with CHECK_DESIGN=$(FINAL)/$(TOP) CHECK_SPEF=$(FINAL)/$(TOP).spef.
CHECK_DESIGN ?= $(BUILD)/$(PLACED)
CHECK_SPEF ?=
SCAN_NETLIST ?= $(BUILD)/5_scan_stitch.v
CHAIN_REPORT := $(BUILD)/logs/5_scan_stitch.log

.PHONY: checks check-lanes check-gating check-vt check-idle-power check-scan-shift check-clock-edges check-sram-retention \
  check-gate-timing check-hold-buffers check-port-timing check-scan-enable check-spares

checks: check-lanes check-gating check-vt check-idle-power check-scan-shift check-clock-edges check-sram-retention \
  check-spares

check-lanes: $(CHECK_DESIGN).def
	$(call run-layout-check,scripts/lane_balance.tcl,lane_balance,CHECK_DEF=$< CHECK_SPEF=$(CHECK_SPEF))

check-gating: $(CHECK_DESIGN).def
	$(call run-layout-check,scripts/gated_share.tcl,gated_share,CHECK_DEF=$<)

check-vt: $(CHECK_DESIGN).def
	$(call run-layout-check,scripts/vt_share.tcl,vt_share,CHECK_DEF=$<)

check-idle-power: $(CHECK_DESIGN).v $(CHECK_DESIGN).def
	python3 scripts/idle_power.py --netlist $(CHECK_DESIGN).v --def $(CHECK_DESIGN).def --spef "$(CHECK_SPEF)" \
	  --out $(CHECK_DIR)/power --simulator '$(CHECK_SIM)' --window '$(CHECK_SIM_WINDOW)' --layout '$(CHECK_LAYOUT)'

# The lanes' register rows and the clock tree, read from a finished
# check-idle-power folder: power by row with how often each row is read, and
# the tree's buffers by size and level. REPORT_DIR puts them elsewhere.
REPORT_DIR ?= $(CHECK_DIR)

.PHONY: report-power
report-power:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/power_rows.py --check-dir $(CHECK_DIR) --out $(REPORT_DIR)/power_rows.rpt
	python3 scripts/clock_tree_report.py --check-dir $(CHECK_DIR) --out $(REPORT_DIR)/clock_tree.rpt

check-scan-shift: $(SCAN_NETLIST) $(CHAIN_REPORT)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chain-report $(CHAIN_REPORT) \
	  --sdc constraints/trsm_tile_shift.sdc --out $(CHECK_DIR)/scan --report $(CHECK_DIR)/scan_shift.rpt \
	  --simulator '$(CHECK_SIM)'

# The shift runs on the netlist of CHECK_DESIGN, not on SCAN_NETLIST.
check-clock-edges: $(CHECK_DESIGN).v
	python3 scripts/clock_edges.py --netlist $(CHECK_DESIGN).v --sdc constraints/trsm_tile_shift.sdc \
	  --out $(CHECK_DIR)/edges --simulator '$(CHECK_SIM)'

# Reads the timing tables of the last sign-off run, so it follows make
# signoff and is not part of make checks.
SIGNOFF_TIMING := build/signoff/$(TOP)/timing

check-gate-timing: $(CHECK_DESIGN).v
	python3 scripts/gate_timing.py --netlist $(CHECK_DESIGN).v --timing $(SIGNOFF_TIMING) --out $(CHECK_DIR)/gate_timing.rpt

check-port-timing: $(CHECK_DESIGN).v
	python3 scripts/port_timing.py --netlist $(CHECK_DESIGN).v --timing $(SIGNOFF_TIMING) --out $(CHECK_DIR)/port_timing.rpt

# scan_en at the SE pins, gate test enables and SRAM gate enables, from
# sign-off's mode scan_enable: the time it needs before the next edge and
# its hold. It fails where a load has no row in the tables.
check-scan-enable: $(CHECK_DESIGN).v
	python3 scripts/scan_enable_timing.py --netlist $(CHECK_DESIGN).v --timing $(SIGNOFF_TIMING) --out $(CHECK_DIR)/scan_enable.rpt

# The flow's timer against sign-off's on the 200 worst setup endpoints at SS
# and hold endpoints at FF of the last sign-off run: the flow's own reading
# (both corners, the flow's SPEF), and the flow's timer on sign-off's SPEF of
# each corner, which splits the gap into extraction and timer.
SIGNOFF_PARASITICS = $(dir $(SIGNOFF_TIMING))parasitics
TIMER_DIR = $(CHECK_DIR)/timer
compare_session = COMPARE_ODB=$(CHECK_DESIGN).odb COMPARE_ENDS=$(TIMER_DIR)/ends.tsv FLOW_TOP=$(TOP) FLOW_SDC=$(SDC_FUNC) \
  FLOW_BUILD=$(TIMER_DIR) COMPARE_FLOW_SPEF=$(CHECK_DESIGN).spef

.PHONY: check-timer-compare
check-timer-compare: $(CHECK_DESIGN).odb $(CHECK_DESIGN).spef
	@mkdir -p $(TIMER_DIR)
	python3 scripts/timer_compare.py select --timing $(SIGNOFF_TIMING) --count 200 --out $(TIMER_DIR)/ends.tsv
	$(compare_session) COMPARE_SESSION=flow COMPARE_OUT=$(TIMER_DIR)/flow.tsv $(CHECK_LAYOUT) scripts/timer_compare.tcl > $(TIMER_DIR)/flow.log 2>&1 || (tail -5 $(TIMER_DIR)/flow.log; false)
	$(compare_session) COMPARE_SESSION=signoff COMPARE_CORNER=SS COMPARE_SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	  COMPARE_OUT=$(TIMER_DIR)/signoff_SS.tsv $(CHECK_LAYOUT) scripts/timer_compare.tcl > $(TIMER_DIR)/signoff_SS.log 2>&1 || (tail -5 $(TIMER_DIR)/signoff_SS.log; false)
	$(compare_session) COMPARE_SESSION=signoff COMPARE_CORNER=FF COMPARE_SIGNOFF_SPEF=$(SIGNOFF_PARASITICS)/FF.spef \
	  COMPARE_OUT=$(TIMER_DIR)/signoff_FF.tsv $(CHECK_LAYOUT) scripts/timer_compare.tcl > $(TIMER_DIR)/signoff_FF.log 2>&1 || (tail -5 $(TIMER_DIR)/signoff_FF.log; false)
	python3 scripts/timer_compare.py report --timing $(SIGNOFF_TIMING) --ends $(TIMER_DIR)/ends.tsv --flow $(TIMER_DIR)/flow.tsv \
	  --signoff-ss $(TIMER_DIR)/signoff_SS.tsv --signoff-ff $(TIMER_DIR)/signoff_FF.tsv --out $(TIMER_DIR)/timer_compare.rpt

# The release's own targets for hold buffers, counted by cause on the
# routed netlist.
HOLD_BUFFER_LIMITS := total=500,scan input=150,in_data=200

check-hold-buffers: $(CHECK_DESIGN).v
	python3 scripts/hold_buffers.py --netlist $< --out $(CHECK_DIR)/hold_buffers.rpt --limits '$(HOLD_BUFFER_LIMITS)'

check-sram-retention: $(CHECK_DESIGN).v $(CHAIN_REPORT)
	python3 scripts/sram_retention.py --netlist $(CHECK_DESIGN).v --chain-report $(CHAIN_REPORT) \
	  --func-sdc constraints/trsm_tile_func.sdc --shift-sdc constraints/trsm_tile_shift.sdc \
	  --out $(CHECK_DIR)/sram --simulator '$(CHECK_SIM)'

# Spare groups: whole, near every register and gate, and within the area
# budget. The functional cells may take no more than release 1.7's
# 6,911.0 um2, release 1.8's target. The spare stage's log gives the lattice
# origin, and without it the groups' offsets are left out of the report.
SPARE_AREA_LIMIT := 6911.0
SPARE_LOG ?= $(BUILD)/logs/5_1_spares.log
# Spare cells that a metal-only change puts to use (ECO 2 gives its own).
SPARE_USED ?=

check-spares: $(CHECK_DESIGN).def
	python3 scripts/spare_check.py --def $< --area-limit $(SPARE_AREA_LIMIT) --log $(SPARE_LOG) --out $(CHECK_DIR)/spares.rpt \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

include tests/faults/checks.mk

# SIGN-OFF
# Sign-off reads copies of the netlist, DEF and GDS, so a layout that is
# rebuilt while a run goes on never mixes into it. The whole run takes
# several minutes and is started in the background.
SIGNOFF_INPUTS := build/signoff/inputs
SIGNOFF_CHECKS ?= slack,electrical,clocks
# SIGNOFF_FLAGS=--record writes the figures of a whole run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-inputs: $(FINAL_GDS) $(SYNTH_NETLIST)
	rm -rf $(SIGNOFF_INPUTS) && mkdir -p $(SIGNOFF_INPUTS)
	cp $(SYNTH_NETLIST) $(FINAL)/$(TOP).def $(FINAL_GDS) $(SIGNOFF_INPUTS)/

signoff: signoff-inputs
	$(PINNED) signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan
	$(MAKE) checks CHECK_DESIGN=$(FINAL)/$(TOP) CHECK_SPEF=$(FINAL)/$(TOP).spef SCAN_NETLIST=$(FINAL)/$(TOP).v
	$(MAKE) check-gate-timing CHECK_DESIGN=$(FINAL)/$(TOP)
	$(MAKE) check-port-timing CHECK_DESIGN=$(FINAL)/$(TOP)
	$(MAKE) check-scan-enable CHECK_DESIGN=$(FINAL)/$(TOP)
	$(MAKE) equiv-final
	$(MAKE) check-hold-buffers CHECK_DESIGN=$(FINAL)/$(TOP)

# PLACEMENT SEEDS
# The layout with another placement seed, built in a folder of its own,
# timed by sign-off alone (--only timing, its own --out) and measured by the
# lane check on its routed wires. make seed SEED=N.
SEED ?= 2
SEED_BUILD = build/seed_$(SEED)
SEED_FINAL = $(SEED_BUILD)/flow/final/$(TOP)

.PHONY: seed
seed:
	FLOW_PLACE_SEED=$(SEED) $(MAKE) --no-print-directory gds BUILD=$(SEED_BUILD)/flow
	rm -rf $(SEED_BUILD)/inputs && mkdir -p $(SEED_BUILD)/inputs
	cp $(SEED_BUILD)/flow/synth/$(TOP).v $(SEED_FINAL).def $(SEED_FINAL).gds $(SEED_BUILD)/inputs/
	$(PINNED) signoff run signoff/$(TOP).toml -j $(THREADS) --only timing -D inputs=$(SEED_BUILD)/inputs --out build/signoff/seed_$(SEED); \
	  status=$$?; $(MAKE) --no-print-directory check-lanes CHECK_DESIGN=$(SEED_FINAL) CHECK_SPEF=$(SEED_FINAL).spef \
	  CHECK_DIR=$(SEED_BUILD)/checks || status=1; exit $$status

signoff-quick: signoff-inputs
	$(PINNED) signoff run signoff/$(TOP).toml -j $(THREADS) --only $(SIGNOFF_CHECKS) --out build/signoff/quick

# PICTURE
PICTURE = $(dir $(BUILD))$(TOP)_placed.png
ROUTED_PICTURE = $(BUILD)/$(TOP)_routed.png

picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

# The spare groups are marked on the layout tool's picture afterwards.
define draw-picture
QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_PICTURE=$(basename $@)_unmarked.png $(PINNED) openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(2) 2>&1
$(PINNED) klayout -zz -r flow/mark_spares.py -rd picture=$(basename $@)_unmarked.png -rd def_file=$(1) -rd out=$@ >> $(2) 2>&1 || (tail -3 $(2); false)
tail -1 $(2)
endef

$(PICTURE): $(call stamp,$(BUILD)/6_detail_place.def flow/picture.tcl flow/mark_spares.py)
	$(call draw-picture,$(BUILD)/6_detail_place.def,$(BUILD)/logs/picture.log)

$(ROUTED_PICTURE): $(call stamp,$(FINAL)/$(TOP).def flow/picture.tcl flow/mark_spares.py)
	$(call draw-picture,$(FINAL)/$(TOP).def,$(BUILD)/logs/picture_routed.log)

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.spef $(BUILD)/logs $(BUILD)/reports $(SYNTH_DIR) \
	  $(BUILD)/equiv $(BUILD)/stamps $(FINAL) $(HANDOFF) $(HANDOFF_CHECK)

# TESTS
# The README's test command. Sign-off's function checks run with a folder of
# their own, so a full sign-off run elsewhere keeps its reports.
.PHONY: test test-model test-units test-lane-long test-lane-fault prove-lane prove-lane-fault test-bench test-idle mutants-idle probe-survivors probe-survivors-fault
include tools/sim.mk
include tests/counts/counts.mk

test: test-model test-units test-counts test-lane-long prove-lane prove-status-clear test-bench sim-bench sim-lanes2 sim-reset-x \
  test-idle sim-probes probe-survivors

test-model:
	python3 -m pytest -p no:cacheprovider -q tests/model

test-units:
	VERILATOR="$(SIM_UNIT)" bash tests/units/run.sh
	VERILATOR="$(SIM_UNIT)" bash tests/lane/run.sh

# A long random run of the lane bench against the model, with its own seed.
test-lane-long:
	VERILATOR="$(SIM_UNIT)" RANDOM_TERMS=1000000 SEED=7 OUT=$(abspath build/lane_long) bash tests/lane/run.sh

# The lane bench on a lane that loses the alignment sticky on its way to
# stage 4: this target must fail.
test-lane-fault:
	@rm -rf build/lane_fault && mkdir -p build/lane_fault/rtl && cp rtl/fma_*.sv build/lane_fault/rtl/
	sed -i 's/stage4_tail         <= stage3_tail;/stage4_tail         <= stage3_tail \& stage3_carry_in;/' build/lane_fault/rtl/fma_lane.sv
	grep -q 'stage4_tail         <= stage3_tail & stage3_carry_in;' build/lane_fault/rtl/fma_lane.sv
	VERILATOR="$(SIM_UNIT)" RTL_DIR=$(abspath build/lane_fault/rtl) OUT=$(abspath build/lane_fault) bash tests/lane/run.sh

test-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# The idle-clocking benches of tests/idle. Their mutation run over the
# gating logic takes about 25 minutes, so it stays out of make test.
test-idle:
	VERILATOR="$(SIM_UNIT)" OUT=$(abspath build/idle) bash tests/idle/run.sh

mutants-idle:
	python3 tests/idle/mutants.py --out build/idle_mutants

# The probes of tests/probes against the survivors of the sign-off
# command's mutant run that they answer, and on rtl/ itself.
probe-survivors:
	VERILATOR="$(SIM_UNIT)" python3 tests/probes/survivors.py --out build/probe_survivors

# Survivor 18 under a probe without ECC errors: this target must fail.
probe-survivors-fault:
	VERILATOR="$(SIM_UNIT)" python3 tests/probes/survivors.py --out build/probe_survivors_fault --fault

# PROOFS
# The two survivors that no input can tell apart are proved harmless. The
# sequencer proof takes about seven minutes, so it runs outside CI.
.PHONY: prove-survivors prove-survivors-fault

prove-survivors:
	bash tests/formal/run.sh

prove-survivors-fault:
	OUT=$(abspath build/formal_fault) bash tests/formal/run.sh fault

# The lane against the release 1.2 lane, in two proofs of seconds each: the
# release 1.7 lane against the release 1.2 lane, with the loop opened at the
# registers that both keep (tests/formal/lane_rebalance.sh), and the lane of
# rtl/, whose special word and T index rows are held, against the release
# 1.7 lane with the lane's signalling NaN term tied to 0
# (tests/formal/lane_held_rows.sh).
prove-lane:
	bash tests/formal/lane_rebalance.sh
	bash tests/formal/lane_held_rows.sh

# The first proof on a lane that loses the alignment sticky, and the second
# on a lane whose stage 5 special word takes the wrong enable: both must
# fail.
.PHONY: prove-lane-held-fault
prove-lane-fault:
	OUT=$(abspath build/formal_lane_fault) bash tests/formal/lane_rebalance.sh fault

prove-lane-held-fault:
	OUT=$(abspath build/formal_held_fault) bash tests/formal/lane_held_rows.sh fault

# No tile count event meets status_request, whose STATUS snapshot clears
# both counts (tests/formal/status_clear, k-induction, about 40 s).
.PHONY: prove-status-clear prove-status-fault
prove-status-clear:
	bash tests/formal/status_clear/run.sh

# The request without its idle-slot condition: this target must fail, and
# says so in a verdict line for make faults.
prove-status-fault:
	bash tests/formal/status_clear/run.sh fault

FAULT_TARGETS += prove-status-fault
