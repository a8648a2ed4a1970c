# NANDED-PBUF: synthesis, layout and sign-off

TOP := nanded_pbuf
BUILD ?= build

include tools/tools.mk

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
STAMPS := $(BUILD)/flow/stamps
EARLY_DIR := $(BUILD)/flow/early

$(shell mkdir -p $(STAMPS) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR))

NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.tsv
FLOORPLAN := $(FLOORPLAN_DIR)/floorplan.odb
PLACED := $(PLACE_DIR)/placed.odb

.PHONY: all synth floorplan place cts route final signoff early check pictures model test clean FORCE
.DELETE_ON_ERROR:

all: place

# Each stage reruns only when the content of its inputs changes. The stamp holds a hash of the
# inputs and of the stage's command line, and is rewritten only when that hash changes.
define stamp
	$(file >$(STAMPS)/$(1).words,$(2))
	@{ sha256sum $(3); sha256sum < $(STAMPS)/$(1).words; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; fi
endef

# Synthesis
SYNTH_INPUTS := $(DESIGN_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/setup.tcl

$(STAMPS)/synth.hash: FORCE
	$(call stamp,synth,$(TOOL_VERSIONS) $(DESIGN_FILES) $(call synthesize,OUT,LIST),$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(file >$(SYNTH_DIR)/files.txt,$(subst $(space),$(newline),$(strip $(DESIGN_FILES))))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.txt)
	python3 scripts/cell_counts.py $(SYNTH_DIR)/cell_usage.txt > $(SYNTH_DIR)/counts.txt
	@cat $(SYNTH_DIR)/counts.txt

synth: $(NETLIST)

# Floorplan: outline, pins, macros, taps, power grid and the scan flops
FLOORPLAN_INPUTS := $(NETLIST) $(SYNCHRONIZERS) $(CONSTRAINTS) flow/setup.tcl flow/read.tcl \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl scripts/check_floorplan.py

$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	$(call stamp,floorplan,$(TOOL_VERSIONS) $(call layout,flow/floorplan.tcl,IN,OUT),$(FLOORPLAN_INPUTS))

$(FLOORPLAN): $(STAMPS)/floorplan.hash
	$(call layout,flow/floorplan.tcl,$(NETLIST),$(FLOORPLAN_DIR))
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DIR)/floorplan.def --stage floorplan \
		> $(FLOORPLAN_DIR)/check.txt || { cat $(FLOORPLAN_DIR)/check.txt; exit 1; }

floorplan: $(FLOORPLAN)

# Placement: a first global placement, scan stitching by location, then timing-driven placement
PLACE_INPUTS := $(FLOORPLAN) $(SYNCHRONIZERS) $(CONSTRAINTS) flow/setup.tcl flow/read.tcl \
	flow/place.tcl flow/scan_stitch.tcl flow/report.tcl scripts/check_floorplan.py

$(STAMPS)/place.hash: $(FLOORPLAN) FORCE
	$(call stamp,place,$(TOOL_VERSIONS) $(call layout,flow/place.tcl,IN,OUT),$(PLACE_INPUTS))

$(PLACED): $(STAMPS)/place.hash
	$(call layout,flow/place.tcl,$(FLOORPLAN),$(PLACE_DIR))
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --synchronizers $(SYNCHRONIZERS) --scan \
		> $(PLACE_DIR)/check.txt || { cat $(PLACE_DIR)/check.txt; exit 1; }
	@cat $(PLACE_DIR)/slack.txt

place: $(PLACED)

# Stages still to come
cts route final model test:
	@echo "make $@: this stage is not written yet" >&2; exit 1

# Checks and reports
check: $(PLACED)
	python3 scripts/cell_counts.py --check $(SYNTH_DIR)/cell_usage.txt
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DIR)/floorplan.def --stage floorplan
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --synchronizers $(SYNCHRONIZERS) --scan

pictures: $(PLACED)
	$(call picture,$(PLACE_DIR)/placed.def,$(PLACE_DIR))

early: $(PLACED)
	$(signoff_run) --early $(PLACE_DIR)/placed.def --out $(EARLY_DIR)

signoff:
	$(signoff_run)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/flow/stamps

FORCE:

space := $(subst ,, )
define newline


endef
