include tools/tools.mk

TOP := trsm_tile
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
SDC_FUNC := constraints/trsm_tile_func.sdc

# The RTL files come from design.json once it lists them.
RTL ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

.PHONY: all synth floorplan place ci-flow equiv early check-floorplan picture clean-flow
.DELETE_ON_ERROR:

all: place

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) tools/synth.tcl flow/settings.tcl $(SDC_FUNC)
	$(run-synthesis)

# LAYOUT
# One database a stage. A stage restarts from the database of the one before.
export FLOW_BUILD := $(BUILD)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_NETLIST := $(SYNTH_NETLIST)

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC)

$(BUILD)/1_floorplan.odb: flow/floorplan.tcl $(SYNTH_NETLIST) $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/2_scan_swap.odb: flow/scan_swap.tcl $(BUILD)/1_floorplan.odb $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/3_power_grid.odb: flow/power_grid.tcl $(BUILD)/2_scan_swap.odb $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/4_global_place.odb: flow/global_place.tcl $(BUILD)/3_power_grid.odb $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/5_scan_stitch.odb: flow/scan_stitch.tcl $(BUILD)/4_global_place.odb $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/6_detail_place.odb: flow/detail_place.tcl $(BUILD)/5_scan_stitch.odb $(FLOW_COMMON)
	$(run-stage)

$(BUILD)/2_scan_swap.def: $(BUILD)/2_scan_swap.odb
$(BUILD)/5_scan_stitch.v $(BUILD)/5_scan_stitch.def: $(BUILD)/5_scan_stitch.odb
$(BUILD)/6_detail_place.v $(BUILD)/6_detail_place.def: $(BUILD)/6_detail_place.odb

floorplan: $(BUILD)/1_floorplan.odb
ci-flow: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_detail_place.odb picture

# CHECKS
# The placed design that the checks read: detailed placement here, the
# stitched global placement in CI (PLACED=5_scan_stitch).
PLACED ?= 6_detail_place

EQUIV_NETLIST = $(abspath $(BUILD)/5_scan_stitch.v)

equiv: $(BUILD)/5_scan_stitch.v $(SYNTH_NETLIST)
	$(run-equivalence)

early: $(BUILD)/$(PLACED).def
	$(PINNED) signoff run signoff/$(TOP).toml --early $<

check-floorplan: $(BUILD)/$(PLACED).def $(BUILD)/2_scan_swap.def
	python3 scripts/check_floorplan.py --def $< --start $(BUILD)/2_scan_swap.def --settings flow/settings.tcl

# PICTURE
PICTURE = $(dir $(BUILD))$(TOP)_placed.png

picture: $(PICTURE)

$(PICTURE): $(BUILD)/6_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$@ $(PINNED) openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/logs $(BUILD)/reports $(SYNTH_DIR) $(BUILD)/equiv

# TESTS
