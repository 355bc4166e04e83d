# ECO 2 (release 1.6): the counts of STATUS word 1 cleared at each STATUS
# beat's snapshot, as a metal-only change on release 1.5's routed database.
#
# The frozen sources with the patches of eco/eco2 applied, in a copy under
# build/. The copy is rewritten only where its content changes, so later
# steps rerun only for new content. rtl/, tb/, tests/ and model/ are never
# edited.
ECO2 := eco/eco2
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_CASES := $(wildcard $(ECO2)/cases/*.hex)

.PHONY: eco2-src

eco2-src:
	rm -rf $(ECO2_BUILD)/next && mkdir -p $(ECO2_BUILD)/next
	cp -r rtl tb tests model design.json $(ECO2_BUILD)/next/
	for patch in $(sort $(wildcard $(ECO2)/*.patch)); do patch -s -p1 -d $(ECO2_BUILD)/next < $$patch || exit 1; done
	$(if $(ECO2_CASES),cp $(ECO2_CASES) $(ECO2_BUILD)/next/tests/cases/)
	mkdir -p $(ECO2_SRC) && rsync -rc --delete $(ECO2_BUILD)/next/ $(ECO2_SRC)/
	rm -rf $(ECO2_BUILD)/next
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json --prefix $(ECO2_SRC) --out $(ECO2_DESIGN)


# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen design; sign-off's equiv
# compares the ECO netlist with it.
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/$(TOP).v

.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory $(ECO2_SYNTH)

$(ECO2_SYNTH): private SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH): private RTL = $(ECO2_RTL)
$(ECO2_SYNTH): $(call stamp,$(wildcard $(ECO2_SRC)/rtl/*.sv) $(ECO2_DESIGN) tools/synth.tcl flow/settings.tcl $(SDC_FUNC))
	$(run-synthesis)

# ECO
# Release 1.5's routed database is the start. The query finds the counts,
# their gates and clear, and status_request; the plan chooses the spares;
# the cuts take the start wires off the pins that move; the route wires the
# change with every other net held.
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_FINAL := $(ECO2_FLOW)/final
ECO2_START := $(FINAL)/$(TOP)
ECO2_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
ECO2_WIRES = python3 $(ECO2)/wires.py

$(ECO2_FLOW)/query.json: private BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/query.json: private stage_log = eco2_query
$(ECO2_FLOW)/query.json: private stage_env = FLOW_BUILD=$(ECO2_FLOW) ECO_START=$(ECO2_START).odb ECO_STEP=query ECO_QUERY=$(ECO2_FLOW)/query.json
$(ECO2_FLOW)/query.json: $(call stamp,$(ECO2)/eco.tcl $(ECO2_START).odb $(FLOW_COMMON))
	$(run-stage)

$(ECO2_FLOW)/plan.json: $(call stamp,$(ECO2)/wires.py $(ECO2_FLOW)/query.json $(ECO2_START).def)
	$(ECO2_WIRES) plan --def $(ECO2_START).def --plan $(ECO2_FLOW)/query.json --lef $(ECO2_LEFS) \
	  --out $@ --record $(ECO2_FLOW)/plan.tcl | tee $(ECO2_FLOW)/logs/eco2_plan.log

$(ECO2_FLOW)/plan.tcl: $(ECO2_FLOW)/plan.json

$(ECO2_FLOW)/blockages.tcl: $(call stamp,$(ECO2)/wires.py $(ECO2_FLOW)/plan.json $(ECO2_START).def)
	$(ECO2_WIRES) blockages --def $(ECO2_START).def --plan $(ECO2_FLOW)/plan.json --lef $(ECO2_LEFS) \
	  --out $@ --record $(ECO2_FLOW)/blockages.json

$(ECO2_FLOW)/cut.def: $(call stamp,$(ECO2)/wires.py $(ECO2_FLOW)/plan.json $(ECO2_START).def)
	$(ECO2_WIRES) cut --def $(ECO2_START).def --plan $(ECO2_FLOW)/plan.json --lef $(ECO2_LEFS) \
	  --out $@ --record $(ECO2_FLOW)/cut.json | tee $(ECO2_FLOW)/logs/eco2_cut.log

# The route ends with a check of the whole design once the blockages are
# gone. A dead end is allowed, since a cut on M1 leaves the start wire that
# ran to the pin; any other violation, or no report, fails the stage.
$(ECO2_FLOW)/10_eco.odb: private BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/10_eco.odb: private stage_log = 10_eco
$(ECO2_FLOW)/10_eco.odb: private stage_env = FLOW_BUILD=$(ECO2_FLOW) ECO_HOOKS=$(ECO_HOOKS) ECO_CUT=$(ECO2_FLOW)/cut.def ECO_MENDED=$(ECO2_FLOW)/cut.mended \
  ECO_PLAN=$(ECO2_FLOW)/plan.tcl ECO_BLOCKAGES=$(ECO2_FLOW)/blockages.tcl ECO_DRC=$(ECO2_FLOW)/reports/10_eco_drc.rpt ECO_DEF=$(ECO2_FLOW)/10_eco.def
$(ECO2_FLOW)/10_eco.odb: $(call stamp,$(ECO2)/route.tcl $(ECO_HOOKS) $(ECO2_FLOW)/cut.def $(ECO2_FLOW)/plan.tcl $(ECO2_FLOW)/blockages.tcl $(FLOW_COMMON))
	@mkdir -p $(ECO2_FLOW)/reports
	$(run-stage)
	@test -f $(ECO2_FLOW)/reports/10_eco_drc.rpt || (echo "ECO ERROR: no violation report"; rm -f $@; false)
	@! grep -A1 'violation type' $(ECO2_FLOW)/reports/10_eco_drc.rpt | grep -v -e '^--' | paste - - | grep -v 'DeadEnd' | grep -q . \
	  || (echo "ECO ERROR: the route left violations, see $(ECO2_FLOW)/reports/10_eco_drc.rpt"; rm -f $@; false)

# The start's wires against the ECO's, net by net, with the layers that change.
$(ECO2_FLOW)/nets_changed.txt: $(call stamp,$(ECO2)/wires.py $(ECO2_FLOW)/10_eco.odb $(ECO2_START).def)
	$(ECO2_WIRES) compare --def $(ECO2_START).def --plan $(ECO2_FLOW)/plan.json --lef $(ECO2_LEFS) \
	  --routed $(ECO2_FLOW)/10_eco.def --out $@ --record $(ECO2_FLOW)/nets_changed.json

$(ECO2_FINAL)/$(TOP).odb: private BUILD := $(ECO2_FLOW)
$(ECO2_FINAL)/$(TOP).odb: private stage_log = 11_final
$(ECO2_FINAL)/$(TOP).odb: private stage_env = FLOW_BUILD=$(ECO2_FLOW)
$(ECO2_FINAL)/$(TOP).odb: $(call stamp,flow/final.tcl $(ECO2_FLOW)/10_eco.odb $(FLOW_COMMON))
	$(run-stage)

$(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).v $(ECO2_FINAL)/$(TOP).spef $(ECO2_FINAL)/$(TOP)_spares.rpt: $(ECO2_FINAL)/$(TOP).odb

$(ECO2_FINAL)/$(TOP).gds: $(call stamp,flow/merge_gds.py $(ECO2_FINAL)/$(TOP).def)
	$(PINNED) klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO2_FINAL)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd empty="fakeram" > $(ECO2_FLOW)/logs/12_gds.log 2>&1 || (tail -5 $(ECO2_FLOW)/logs/12_gds.log; false)
	tail -1 $(ECO2_FLOW)/logs/12_gds.log

# The spare report of the ECO layout with the spares put to use marked.
$(ECO2_FINAL)/$(TOP)_spares_used.rpt: $(call stamp,$(ECO2)/wires.py $(ECO2_FINAL)/$(TOP)_spares.rpt $(ECO2_FLOW)/plan.json)
	$(ECO2_WIRES) spares --def $(ECO2_FINAL)/$(TOP).def --plan $(ECO2_FLOW)/plan.json --lef $(ECO2_LEFS) \
	  --routed $(ECO2_FINAL)/$(TOP)_spares.rpt --out $@ --record $(ECO2_FLOW)/spares_used.json

.PHONY: eco2 eco2-final eco2-gds
eco2: eco2-synth
	@mkdir -p $(ECO2_FLOW)/logs
	$(MAKE) --no-print-directory $(ECO2_FLOW)/10_eco.odb $(ECO2_FLOW)/nets_changed.txt
eco2-final: eco2
	$(MAKE) --no-print-directory $(ECO2_FINAL)/$(TOP).odb $(ECO2_FINAL)/$(TOP)_spares_used.rpt
eco2-gds: eco2-final
	$(MAKE) --no-print-directory $(ECO2_FINAL)/$(TOP).gds

# SIGN-OFF
# The ECO's own configuration against release 1.5's routed DEF, then the
# project's checks on the ECO layout with folders of their own.
ECO2_INPUTS := $(ECO2_BUILD)/signoff/inputs
ECO2_USED = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_FLOW)/plan.json"))["spares"]))')
ECO2_CHECKS = CHECK_DIR=$(ECO2_BUILD)/checks CHECK_DESIGN=$(ECO2_FINAL)/$(TOP) CHECK_SPEF=$(ECO2_FINAL)/$(TOP).spef \
  SCAN_NETLIST=$(ECO2_FINAL)/$(TOP).v SIGNOFF_TIMING=build/signoff/$(TOP)-eco2/timing SPARE_USED="$(ECO2_USED)"

.PHONY: eco2-signoff-inputs eco2-signoff eco2-checks eco2-equiv
eco2-signoff-inputs: eco2-gds
	rm -rf $(ECO2_INPUTS) && mkdir -p $(ECO2_INPUTS)
	cp $(ECO2_SYNTH) $(ECO2_FINAL)/$(TOP).def $(ECO2_FINAL)/$(TOP).gds $(ECO2_INPUTS)/
	cp $(ECO2_START).def $(ECO2_INPUTS)/start.def

eco2-signoff: eco2-signoff-inputs
	$(PINNED) signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-checks eco2-equiv eco2-paths

eco2-checks:
	python3 scripts/check_floorplan.py --def $(ECO2_FINAL)/$(TOP).def --start $(BUILD)/2_scan_swap.def --settings flow/settings.tcl
	$(MAKE) --no-print-directory checks check-gate-timing check-hold-buffers check-port-timing $(ECO2_CHECKS)

# The routed ECO netlist against the patched RTL.
eco2-equiv: private EQUIV_DIR = $(realpath $(ECO2_BUILD))/equiv
eco2-equiv: private RTL = $(ECO2_RTL)
eco2-equiv: private EQUIV_NETLIST = $(abspath $(ECO2_FINAL)/$(TOP).v)
eco2-equiv: private SYNTH_DIR := $(ECO2_SYNTH_DIR)
eco2-equiv: private LOCKUP_FLAGS = --through-buffers
eco2-equiv: $(ECO2_FINAL)/$(TOP).v $(ECO2_SYNTH)
	$(run-equivalence)

include $(ECO2)/tests.mk

# PATHS
# The worst paths through each spare in use, at SS and FF.
.PHONY: eco2-paths
eco2-paths: private stage_log = 14_paths
eco2-paths: private BUILD := $(ECO2_FLOW)
eco2-paths: private stage_env = FLOW_BUILD=$(ECO2_FLOW) ECO_FINAL=$(ECO2_FINAL) ECO_PLAN=$(ECO2_FLOW)/plan.tcl ECO_PATHS=$(ECO2_FLOW)/reports/14_paths.txt
eco2-paths: $(call stamp,$(ECO2)/report_paths.tcl $(ECO2_FINAL)/$(TOP).odb $(FLOW_COMMON))
	$(run-stage)

include $(ECO2)/proof/proof.mk
