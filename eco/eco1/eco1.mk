# ECO 1
# The frozen sources with the patches of eco/eco1 applied, in a copy under
# build/. The copy is rewritten only where its content changes, so later
# steps rerun only for new content.
ECO1 := eco/eco1
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_DESIGN := $(ECO1_BUILD)/design.json
ECO1_CASES := $(wildcard $(ECO1)/cases/*.hex)

.PHONY: eco1-src

eco1-src:
	rm -rf $(ECO1_BUILD)/next && mkdir -p $(ECO1_BUILD)/next
	cp -r rtl tb tests model design.json $(ECO1_BUILD)/next/
	for patch in $(sort $(wildcard $(ECO1)/*.patch)); do patch -s -p1 -d $(ECO1_BUILD)/next < $$patch || exit 1; done
	$(if $(ECO1_CASES),cp $(ECO1_CASES) $(ECO1_BUILD)/next/tests/cases/)
	mkdir -p $(ECO1_SRC) && rsync -rc --delete $(ECO1_BUILD)/next/ $(ECO1_SRC)/
	rm -rf $(ECO1_BUILD)/next
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $(ECO1_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen design. Its registers keep
# the names of the frozen netlist, which the ECO script matches.
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/$(TOP).v

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(MAKE) --no-print-directory $(ECO1_SYNTH)

$(ECO1_SYNTH): private SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH): private RTL = $(ECO1_RTL)
$(ECO1_SYNTH): $(call stamp,$(wildcard $(ECO1_SRC)/rtl/*.sv) $(ECO1_DESIGN) tools/synth.tcl flow/settings.tcl $(SDC_FUNC))
	$(run-synthesis)

# PATCH
# The new registers, their gates and the logic in front of them, taken from
# the patched netlist for the ECO script.
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_PATCH := $(ECO1_BUILD)/patch.tcl
ECO1_START_DEF := $(ECO1_BUILD)/start.def
ECO1_START_CHAINS := $(BUILD)/logs/5_scan_stitch.log

ECO1_REFERENCE := $(ECO1_BUILD)/reference.v

$(ECO1_PATCH): $(call stamp,scripts/eco_patch.py $(ECO1_SYNTH) $(FINAL)/$(TOP).v $(SYNTH_NETLIST))
	python3 scripts/eco_patch.py --synth $(ECO1_SYNTH) --start $(FINAL)/$(TOP).v --prefix eco1_ --out $@ \
	  --start-synth $(SYNTH_NETLIST) --reference-out $(ECO1_REFERENCE)

$(ECO1_REFERENCE): $(ECO1_PATCH)

# ECO
# The script works on the routed database of the frozen design and writes
# the start without fill for sign-off's frozen items.
$(ECO1_FLOW)/10_eco.odb: private BUILD := $(ECO1_FLOW)
$(ECO1_FLOW)/10_eco.odb: private stage_env = FLOW_BUILD=$(ECO1_FLOW) ECO_START=$(FINAL)/$(TOP).odb \
  ECO_START_SPEF=$(FINAL)/$(TOP).spef ECO_START_DEF=$(ECO1_START_DEF) ECO_START_CHAINS=$(ECO1_START_CHAINS) ECO_PATCH=$(ECO1_PATCH)
$(ECO1_FLOW)/10_eco.odb: $(call stamp,eco/eco1/eco.tcl $(FINAL)/$(TOP).odb $(FINAL)/$(TOP).spef $(ECO1_PATCH) $(ECO1_START_CHAINS) $(FLOW_COMMON))
	$(run-stage)

$(ECO1_START_DEF): $(ECO1_FLOW)/10_eco.odb

$(ECO1_FINAL)/$(TOP).odb: private BUILD := $(ECO1_FLOW)
$(ECO1_FINAL)/$(TOP).odb: private stage_log = 11_final
$(ECO1_FINAL)/$(TOP).odb: private stage_env = FLOW_BUILD=$(ECO1_FLOW)
$(ECO1_FINAL)/$(TOP).odb: $(call stamp,flow/final.tcl $(ECO1_FLOW)/10_eco.odb $(FLOW_COMMON))
	$(run-stage)

$(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).v $(ECO1_FINAL)/$(TOP).spef: $(ECO1_FINAL)/$(TOP).odb

$(ECO1_FINAL)/$(TOP).gds: $(call stamp,flow/merge_gds.py $(ECO1_FINAL)/$(TOP).def)
	$(PINNED) klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO1_FINAL)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd empty="fakeram" > $(ECO1_FLOW)/logs/12_gds.log 2>&1 || (tail -5 $(ECO1_FLOW)/logs/12_gds.log; false)
	tail -1 $(ECO1_FLOW)/logs/12_gds.log

.PHONY: eco1 eco1-final eco1-gds
eco1: eco1-synth
	$(MAKE) --no-print-directory $(ECO1_FLOW)/10_eco.odb
eco1-final: eco1
	$(MAKE) --no-print-directory $(ECO1_FINAL)/$(TOP).odb
eco1-gds: eco1-final
	$(MAKE) --no-print-directory $(ECO1_FINAL)/$(TOP).gds

# SIGN-OFF
# The ECO's own configuration, then the project's checks on the ECO layout
# with folders of their own. The scan checks read the chain lengths that
# the ECO script reports.
ECO1_INPUTS := $(ECO1_BUILD)/signoff/inputs
ECO1_CHECKS := CHECK_DIR=$(ECO1_BUILD)/checks CHECK_DESIGN=$(ECO1_FINAL)/$(TOP) CHECK_SPEF=$(ECO1_FINAL)/$(TOP).spef \
  SCAN_NETLIST=$(ECO1_FINAL)/$(TOP).v CHAIN_REPORT=$(ECO1_FLOW)/logs/10_eco.log SIGNOFF_TIMING=build/signoff/$(TOP)-eco1/timing

.PHONY: eco1-signoff-inputs eco1-signoff eco1-checks
eco1-signoff-inputs: eco1-gds
	rm -rf $(ECO1_INPUTS) && mkdir -p $(ECO1_INPUTS)
	cp $(ECO1_REFERENCE) $(ECO1_INPUTS)/$(TOP).v
	cp $(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).gds $(ECO1_START_DEF) $(ECO1_INPUTS)/

eco1-signoff: eco1-signoff-inputs
	$(PINNED) signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco1-checks eco1-equiv

eco1-checks:
	python3 scripts/check_floorplan.py --def $(ECO1_FINAL)/$(TOP).def --start $(BUILD)/2_scan_swap.def --settings flow/settings.tcl
	$(MAKE) --no-print-directory checks check-gate-timing check-hold-buffers check-port-timing $(ECO1_CHECKS)

# HAND-OFF
# The LEF of the ECO layout against release 1.3's: outline, pins and their
# shapes must be equal; obstructions are counted.
HANDOFF_1_3 := $(BUILD)/handoff_1_3

.PHONY: handoff-lef-compare
handoff-lef-compare:
	$(MAKE) --no-print-directory $(HANDOFF_1_3)/$(TOP).lef HANDOFF=$(HANDOFF_1_3) HANDOFF_FINAL=$(FINAL)
	python3 scripts/compare_lef.py $(HANDOFF_1_3)/$(TOP).lef $(HANDOFF)/$(TOP).lef --out $(HANDOFF)/lef_compare.txt

# PICTURE
ECO1_PICTURE := $(ECO1_FLOW)/$(TOP)_routed.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE)

$(ECO1_PICTURE): $(call stamp,$(ECO1_FINAL)/$(TOP).def flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO1_FINAL)/$(TOP).def FLOW_PICTURE=$@ $(PINNED) openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(ECO1_FLOW)/logs/picture_routed.log 2>&1

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, as the frozen design's
# placed netlist is proved against its RTL.
.PHONY: eco1-equiv
eco1-equiv: private EQUIV_DIR = $(realpath $(ECO1_BUILD))/equiv
eco1-equiv: private RTL = $(ECO1_RTL)
eco1-equiv: private EQUIV_NETLIST = $(abspath $(ECO1_FINAL)/$(TOP).v)
eco1-equiv: private SYNTH_DIR := $(ECO1_SYNTH_DIR)
eco1-equiv: private LOCKUP_FLAGS = --through-buffers
eco1-equiv: $(ECO1_FINAL)/$(TOP).v $(ECO1_SYNTH)
	$(run-equivalence)

# PATHS
# The worst paths into the new registers, gates and word 1 of the ECO layout.
.PHONY: eco1-paths
eco1-paths: private stage_log = 14_paths
eco1-paths: private BUILD := $(ECO1_FLOW)
eco1-paths: private stage_env = FLOW_BUILD=$(ECO1_FLOW) ECO_FINAL=$(ECO1_FINAL)
eco1-paths: $(call stamp,eco/eco1/report_paths.tcl $(ECO1_FINAL)/$(TOP).odb $(FLOW_COMMON))
	$(run-stage)
