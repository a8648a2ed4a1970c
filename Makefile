# NANDED-PBUF: synthesis, layout and sign-off

TOP := nanded_pbuf
BUILD ?= build

include tools/tools.mk

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CI_DIR ?= $(BUILD)/ci
EARLY_DIR ?= $(PLACE_DIR)/early

$(shell mkdir -p $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final)

NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.tsv
FLOORPLAN := $(FLOORPLAN_DIR)/floorplan.odb
PLACED := $(PLACE_DIR)/placed.odb

.PHONY: all synth floorplan place cts route eco final signoff release early check check-faults equivalence \
	clocks clock-faults route-check route-faults scan-flush scan-faults reset-x reset-faults views \
	unit function pictures layout-pictures model test unit-sizes clean FORCE
.DELETE_ON_ERROR:

all: check

# Each stage reruns only when the content of its inputs changes. The stamp in the stage's folder holds
# a hash of the inputs and of the stage's command line, and is rewritten only when that hash changes.
define stamp
	$(file >$(1)/inputs.words,$(2))
	@{ sha256sum $(3); sha256sum < $(1)/inputs.words; } > $(1)/inputs.new
	@if cmp -s $(1)/inputs.new $(1)/inputs.hash; then rm $(1)/inputs.new; else mv $(1)/inputs.new $(1)/inputs.hash; fi
endef

# Synthesis
SYNTH_INPUTS := $(DESIGN_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/setup.tcl

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call stamp,$(SYNTH_DIR),$(TOOL_VERSIONS) $(DESIGN_FILES) $(call synthesize,OUT,LIST),$(SYNTH_INPUTS))

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	$(file >$(SYNTH_DIR)/files.txt,$(subst $(space),$(newline),$(strip $(DESIGN_FILES))))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.txt)
	python3 scripts/cell_counts.py $(SYNTH_DIR)/cell_usage.txt > $(SYNTH_DIR)/counts.txt
	@cat $(SYNTH_DIR)/counts.txt

synth: $(NETLIST)

# Cells and flops by unit, from a synthesis for counting only that keeps the units apart
UNIT_SIZES_DIR ?= $(BUILD)/unit_sizes

unit-sizes:
	@mkdir -p $(UNIT_SIZES_DIR)
	printf '%s\n' $(DESIGN_FILES) > $(UNIT_SIZES_DIR)/files.txt
	$(call synthesize_units,$(UNIT_SIZES_DIR),$(UNIT_SIZES_DIR)/files.txt)
	python3 scripts/unit_sizes.py $(UNIT_SIZES_DIR)/$(TOP).v $(UNIT_SIZES_DIR)/cell_usage.txt > $(UNIT_SIZES_DIR)/units.txt
	@cat $(UNIT_SIZES_DIR)/units.txt

# Floorplan: outline, pins, macros, taps, power grid and the scan flops
FLOORPLAN_INPUTS := $(NETLIST) $(SYNCHRONIZERS) $(CONSTRAINTS) flow/setup.tcl flow/read.tcl \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl

$(FLOORPLAN_DIR)/inputs.hash: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_DIR),$(TOOL_VERSIONS) $(call layout,flow/floorplan.tcl,IN,OUT),$(FLOORPLAN_INPUTS))

$(FLOORPLAN): $(FLOORPLAN_DIR)/inputs.hash
	$(call layout,flow/floorplan.tcl,$(NETLIST),$(FLOORPLAN_DIR))

floorplan: $(FLOORPLAN)

# Placement: a first global placement, scan stitching by location, then timing-driven placement
PLACE_INPUTS := $(FLOORPLAN) $(SYNCHRONIZERS) $(CONSTRAINTS) flow/setup.tcl flow/read.tcl \
	flow/place.tcl flow/scan_common.tcl flow/scan_stitch.tcl flow/report.tcl

$(PLACE_DIR)/inputs.hash: $(FLOORPLAN) FORCE
	$(call stamp,$(PLACE_DIR),$(TOOL_VERSIONS) $(call layout,flow/place.tcl,IN,OUT),$(PLACE_INPUTS))

$(PLACED): $(PLACE_DIR)/inputs.hash
	$(call layout,flow/place.tcl,$(FLOORPLAN),$(PLACE_DIR))
	@cat $(PLACE_DIR)/slack.txt

place: $(PLACED)

# Clock tree: early bank memories, the divider tap, repair at SS and FF
CTS_DIR := $(BUILD)/cts
CLOCKED := $(CTS_DIR)/cts.odb
CTS_INPUTS := $(PLACED) $(SYNCHRONIZERS) $(CONSTRAINTS) flow/setup.tcl flow/clock_corners.tcl flow/clock_taps.tcl \
	flow/cts.tcl flow/scan_common.tcl flow/scan_reorder.tcl flow/report.tcl

$(CTS_DIR)/inputs.hash: $(PLACED) FORCE
	@mkdir -p $(CTS_DIR)
	$(call stamp,$(CTS_DIR),$(TOOL_VERSIONS) $(call layout,flow/cts.tcl,IN,OUT),$(CTS_INPUTS))

$(CLOCKED): $(CTS_DIR)/inputs.hash
	$(call layout,flow/cts.tcl,$(PLACED),$(CTS_DIR))
	@cat $(CTS_DIR)/corners.txt

cts: $(CLOCKED)

# Routing: global route, repair on its wires, detailed route on M1 to M7, repair on extracted wires
ROUTE_DIR := $(BUILD)/route
ROUTED := $(ROUTE_DIR)/routed.odb
ROUTE_INPUTS := $(CLOCKED) $(CONSTRAINTS) flow/setup.tcl flow/clock_corners.tcl flow/route.tcl flow/report.tcl tools/layout.tcl

$(ROUTE_DIR)/inputs.hash: $(CLOCKED) FORCE
	@mkdir -p $(ROUTE_DIR)
	$(call stamp,$(ROUTE_DIR),$(TOOL_VERSIONS) $(call layout,flow/route.tcl,IN,OUT),$(ROUTE_INPUTS))

$(ROUTED): $(ROUTE_DIR)/inputs.hash
	$(call layout,flow/route.tcl,$(CLOCKED),$(ROUTE_DIR))
	@cat $(ROUTE_DIR)/routed_corners.txt

route: $(ROUTED)

# Timing ECO: repair with margins on extracted wires at SS, TT and FF in both modes, routed again
ECO_DIR := $(BUILD)/eco
ECO := $(ECO_DIR)/eco.odb
ECO_INPUTS := $(ROUTED) $(CONSTRAINTS) flow/setup.tcl flow/clock_corners.tcl flow/eco.tcl flow/report.tcl tools/layout.tcl

$(ECO_DIR)/inputs.hash: $(ROUTED) FORCE
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(ECO_DIR),$(TOOL_VERSIONS) $(call layout,flow/eco.tcl,IN,OUT),$(ECO_INPUTS))

$(ECO): $(ECO_DIR)/inputs.hash
	$(call layout,flow/eco.tcl,$(ROUTED),$(ECO_DIR))
	@head -4 $(ECO_DIR)/eco.txt

eco: $(ECO)

# The layout that fill, the project's checks and the hand-off read
LAYOUT := $(ECO)

# Clock insertion, skew, ingress windows and SLVT share of the routed layout, one corner a session
CLOCKS_DIR ?= $(ECO_DIR)/clocks

clocks: $(LAYOUT)
	@mkdir -p $(CLOCKS_DIR)
	$(call measure_clocks,slow,$(LAYOUT),$(CLOCKS_DIR),extracted)
	$(call measure_clocks,fast,$(LAYOUT),$(CLOCKS_DIR),extracted)
	python3 scripts/check_clocks.py $(CLOCKS_DIR) signoff/pending

clock-faults:
	python3 scripts/check_clocks.py tests/cases/clock_faults > $(CI_DIR)/clock_faults.txt; \
		test $$? = 1 || { cat $(CI_DIR)/clock_faults.txt; echo "the clock check did not fail"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(CI_DIR)/clock_faults.txt | grep -qF "$$line" || { echo "the clock check missed: $$line"; exit 1; }; \
	done < tests/cases/clock_faults/expected.txt
	@echo "the clock check found every fault of tests/cases/clock_faults"

# Capture skew of every ingress bit at SS and FF, from the ingress tables of the layout, with each
# bit's capture flop and its clock traced again through the layout's netlist
CAPTURE_SKEW_DIR ?= $(dir $(LAYOUT))capture_skew
CAPTURE_SKEW_RUN ?=
CAPTURE_SKEW_TABLES := $(CAPTURE_SKEW_DIR)/ingress_slow.tsv $(CAPTURE_SKEW_DIR)/ingress_fast.tsv
CAPTURE_SKEW_FAULTS := tests/cases/capture_skew_faults

.PHONY: capture-skew capture-skew-faults

$(CAPTURE_SKEW_TABLES) &: $(LAYOUT) $(CONSTRAINTS) flow/setup.tcl scripts/clock_latency.tcl
	@mkdir -p $(CAPTURE_SKEW_DIR)
	$(call measure_clocks,slow,$(LAYOUT),$(CAPTURE_SKEW_DIR),extracted)
	$(call measure_clocks,fast,$(LAYOUT),$(CAPTURE_SKEW_DIR),extracted)

capture-skew: $(CAPTURE_SKEW_TABLES)
	python3 scripts/capture_skew.py --tables $(CAPTURE_SKEW_DIR) --netlist $(LAYOUT:.odb=.v) --layout $(LAYOUT) \
		--run "$(CAPTURE_SKEW_RUN)" --out $(CAPTURE_SKEW_DIR)/capture_skew.tsv --summary $(CAPTURE_SKEW_DIR)/summary.txt

# The same check on a small netlist and tables with known faults must fail on each of them
capture-skew-faults:
	@mkdir -p $(CI_DIR)
	python3 scripts/capture_skew.py --tables $(CAPTURE_SKEW_FAULTS) --netlist $(CAPTURE_SKEW_FAULTS)/capture.v \
		--channels 2 --data-bits 4 --frame-bits 2 --out $(CI_DIR)/capture_skew_faults.tsv > $(CI_DIR)/capture_skew_faults.txt; \
		test $$? = 1 || { cat $(CI_DIR)/capture_skew_faults.txt; echo "the capture skew check did not fail"; exit 1; }
	@while read -r line; do \
		grep -qF "$$line" $(CI_DIR)/capture_skew_faults.txt || { echo "the capture skew check missed: $$line"; exit 1; }; \
	done < $(CAPTURE_SKEW_FAULTS)/expected.txt
	@echo "the capture skew check found every fault of $(CAPTURE_SKEW_FAULTS)"

# Router violations and negative slack of the routed layout, unless signoff/pending lists them
route-check: $(LAYOUT)
	python3 scripts/check_route.py $(ECO_DIR)/eco_corners.txt signoff/pending

route-faults:
	@mkdir -p $(CI_DIR)
	python3 scripts/check_route.py tests/cases/route_faults/routed_corners.txt tests/cases/route_faults/pending \
		> $(CI_DIR)/route_faults.txt; test $$? = 1 || { cat $(CI_DIR)/route_faults.txt; echo "the route check did not fail"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(CI_DIR)/route_faults.txt | grep -qF "$$line" || { echo "the route check missed: $$line"; exit 1; }; \
	done < tests/cases/route_faults/expected.txt
	@echo "the route check found every fault of tests/cases/route_faults"

# Gate-level simulations of the routed netlist: scan flush through every chain and the four-state power-up
GATE_DIR ?= $(BUILD)/gate
GATE_NETLIST ?= $(ECO_DIR)/eco.v
GATE_CHAINS ?= $(CTS_DIR)/scan_chains.txt
SCAN_FAULTS := tests/cases/scan_faults
RESET_FAULTS := tests/cases/reset_faults

scan-flush: $(LAYOUT)
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py scan --netlist $(GATE_NETLIST) --listing $(GATE_CHAINS) --out $(GATE_DIR)/scan \
		> $(GATE_DIR)/scan.txt || { cat $(GATE_DIR)/scan.txt; exit 1; }
	@tail -3 $(GATE_DIR)/scan.txt

scan-faults: $(LAYOUT)
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py scan --netlist $(GATE_NETLIST) --listing $(GATE_CHAINS) --faults $(SCAN_FAULTS)/faults.txt \
		--out $(GATE_DIR)/scan_faults > $(GATE_DIR)/scan_faults.txt; test $$? = 1 || { cat $(GATE_DIR)/scan_faults.txt; echo "the flush did not fail"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(GATE_DIR)/scan_faults.txt | grep -qF "$$line" || { echo "the flush missed: $$line"; exit 1; }; \
	done < $(SCAN_FAULTS)/expected.txt
	@echo "the flush found every fault of $(SCAN_FAULTS)"

reset-x: $(LAYOUT)
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py reset --rtl --out $(GATE_DIR)/reset_rtl > $(GATE_DIR)/reset_rtl.txt || { cat $(GATE_DIR)/reset_rtl.txt; exit 1; }
	python3 scripts/gate_sim.py reset --netlist $(GATE_NETLIST) --out $(GATE_DIR)/reset > $(GATE_DIR)/reset.txt || { cat $(GATE_DIR)/reset.txt; exit 1; }
	@tail -1 $(GATE_DIR)/reset_rtl.txt
	@tail -1 $(GATE_DIR)/reset.txt

reset-faults: $(LAYOUT)
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_sim.py reset --netlist $(GATE_NETLIST) --faults $(RESET_FAULTS)/faults.txt --out $(GATE_DIR)/reset_faults \
		> $(GATE_DIR)/reset_faults.txt; test $$? = 1 || { cat $(GATE_DIR)/reset_faults.txt; echo "the reset check did not fail"; exit 1; }
	@while read -r line; do \
		grep -qF "$$line" $(GATE_DIR)/reset_faults.txt || { echo "the reset check missed: $$line"; exit 1; }; \
	done < $(RESET_FAULTS)/expected.txt
	@echo "the reset check found every fault of $(RESET_FAULTS)"

# Final layout: fill, supplies, the DEF and netlist that sign-off reads, and the GDS
FINAL_DIR := $(BUILD)/final
FINAL := $(FINAL_DIR)/$(TOP).def
FINAL_INPUTS := $(LAYOUT) $(CONSTRAINTS) flow/setup.tcl flow/read.tcl flow/final.tcl scripts/gds_merge.py

$(FINAL_DIR)/inputs.hash: $(LAYOUT) FORCE
	$(call stamp,$(FINAL_DIR),$(TOOL_VERSIONS) $(call layout,flow/final.tcl,IN,OUT),$(FINAL_INPUTS))

$(FINAL): $(FINAL_DIR)/inputs.hash
	$(call layout,flow/final.tcl,$(LAYOUT),$(FINAL_DIR))
	@cat $(FINAL_DIR)/final.txt

final: $(FINAL)

# Hand-off views for the station top: the layout's database, DEF and GDS, LEF and Liberty abstracts,
# netlists, SPEF and constraints, then the check of the abstracts against the layout
LAYOUT_DEF ?= $(basename $(LAYOUT)).def
HANDOFF_GDS ?= $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_VIEWS := func:slow func:typical func:fast shift:slow shift:fast
# Against OpenSTA on the hand-off netlist and SPEF, the views may be 2 ps optimistic and 15 ps
# pessimistic. With a gate's inputs on one net timed apart in the views and a buffer at each held
# input in the layout, they agreed from -0.33 to +0.90 ps on route-09's layout; a driving cell
# counted into the clock would move every figure by about 25 ps.
ABSTRACT_TOLERANCE := 2
ABSTRACT_PESSIMISM := 15
ABSTRACT_FAULTS := tests/cases/abstract_faults

.PHONY: handoff abstract-check abstract-faults abstract-views

handoff: $(LAYOUT) $(FINAL)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	ln -s $(abspath $(LAYOUT)) $(HANDOFF_DIR)/$(TOP).odb
	ln -s $(abspath $(LAYOUT_DEF)) $(HANDOFF_DIR)/$(TOP).def
	ln -s $(abspath $(HANDOFF_GDS)) $(HANDOFF_DIR)/$(TOP).gds
	$(call handoff_session,flow/handoff.tcl,func,all,$(LAYOUT),$(HANDOFF_DIR))
	$(call handoff_session,flow/handoff.tcl,shift,all,$(LAYOUT),$(HANDOFF_DIR))
	python3 scripts/abstract_outline.py --lef $(HANDOFF_DIR)/work/$(TOP).full.lef --keepout $(HANDOFF_DIR)/work/keepout.txt \
		--out $(HANDOFF_DIR)/$(TOP).lef
	$(call handoff_spef,$(LAYOUT_DEF),$(HANDOFF_DIR))
	for mode in func shift; do \
		python3 scripts/handoff_sdc.py --mode $$mode --references $(HANDOFF_DIR)/work/references_$$mode.tsv --layout $(LAYOUT) \
			--out $(HANDOFF_DIR)/$(TOP)_$$mode.sdc --views $(HANDOFF_DIR)/work/views_$$mode.sdc || exit 1; \
	done
	for view in $(HANDOFF_VIEWS); do \
		$(call handoff_session,flow/handoff_views.tcl,$${view%:*},$${view#*:},$(LAYOUT),$(HANDOFF_DIR)); \
	done
	$(MAKE) --no-print-directory abstract-check
	@ls -lL $(HANDOFF_DIR) | awk 'NR > 1 && $$1 !~ /^d/ { printf "%14s  %s\n", $$5, $$9 }'

# Timing abstracts against flat timing of the hand-off netlist and SPEF, at sampled ports of every
# interface, and the LEF against the layout
abstract-check:
	python3 scripts/check_abstract.py prepare --netlist $(HANDOFF_DIR)/$(TOP).v --cell $(TOP) \
		--sample $(HANDOFF_DIR)/work/sample.tsv --wrapper $(HANDOFF_DIR)/work/abstract_top.v
	for view in $(HANDOFF_VIEWS); do \
		for side in flat abstract; do \
			$(call abstract_timing,$${side},$${view%:*},$${view#*:},$(HANDOFF_DIR)); \
		done; \
	done
	python3 scripts/check_abstract.py check --netlist $(HANDOFF_DIR)/$(TOP).v --cell $(TOP) \
		--liberty $(wildcard $(HANDOFF_DIR)/$(TOP)_*.lib) --lef $(HANDOFF_DIR)/$(TOP).lef \
		--layers $(HANDOFF_DIR)/work/routing_layers.txt --layout-def $(HANDOFF_DIR)/$(TOP).def \
		--timing $(HANDOFF_DIR)/work $(foreach view,$(HANDOFF_VIEWS),--view $(subst :,_,$(view))) \
		--tolerance $(ABSTRACT_TOLERANCE) --pessimism $(ABSTRACT_PESSIMISM) > $(HANDOFF_DIR)/check.txt || { grep -v ^PASS $(HANDOFF_DIR)/check.txt; exit 1; }
	@for view in $(HANDOFF_VIEWS); do \
		log=$(HANDOFF_DIR)/work/flat_$${view%:*}_$${view#*:}.log; test -s $$log || { echo "$$log is missing"; exit 1; }; \
		! grep -H 'not found' $$log || { echo "the constraints name objects that the netlist lacks"; exit 1; }; \
	done
	@grep -E '^(AGREEMENT|UNTIMED|PASS)' $(HANDOFF_DIR)/check.txt

# The same checks on abstracts and constraints with known faults must fail on each of them
abstract-faults:
	@mkdir -p $(CI_DIR)
	python3 scripts/check_abstract.py check --netlist $(ABSTRACT_FAULTS)/nanded_pbuf.v --cell nanded_pbuf \
		--liberty $(ABSTRACT_FAULTS)/nanded_pbuf_func_ff.lib --lef $(ABSTRACT_FAULTS)/nanded_pbuf.lef \
		--layers $(ABSTRACT_FAULTS)/routing_layers.txt --layout-def $(ABSTRACT_FAULTS)/nanded_pbuf.def \
		--timing $(ABSTRACT_FAULTS) --view func_fast --tolerance $(ABSTRACT_TOLERANCE) --pessimism $(ABSTRACT_PESSIMISM) \
		> $(CI_DIR)/abstract_faults.txt; \
		test $$? = 1 || { cat $(CI_DIR)/abstract_faults.txt; echo "the abstract check did not fail"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(CI_DIR)/abstract_faults.txt | grep -qF "$$line" || { echo "the abstract check missed: $$line"; exit 1; }; \
	done < $(ABSTRACT_FAULTS)/expected.txt
	python3 scripts/handoff_sdc.py --root $(ABSTRACT_FAULTS) --mode func --references $(ABSTRACT_FAULTS)/references_func.tsv \
		--layout $(ABSTRACT_FAULTS) --out $(CI_DIR)/abstract_faults.sdc --views $(CI_DIR)/abstract_faults_views.sdc \
		> $(CI_DIR)/abstract_faults_sdc.txt 2>&1; \
		test $$? = 1 || { cat $(CI_DIR)/abstract_faults_sdc.txt; echo "the constraints were taken as self-contained"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(CI_DIR)/abstract_faults_sdc.txt | grep -qF "$$line" || { echo "the constraints check missed: $$line"; exit 1; }; \
	done < $(ABSTRACT_FAULTS)/expected_constraints.txt
	@echo "the abstract and constraints checks found every fault of $(ABSTRACT_FAULTS)"

# The view script on a stand-in whose gates take one net at several inputs: its SS func abstract
# must agree with flat timing within the same bounds
ABSTRACT_VIEWS := tests/cases/abstract_views
ABSTRACT_VIEWS_DIR := $(CI_DIR)/abstract_views

abstract-views:
	rm -rf $(ABSTRACT_VIEWS_DIR)
	mkdir -p $(ABSTRACT_VIEWS_DIR)/work
	cp $(ABSTRACT_VIEWS)/$(TOP).v $(ABSTRACT_VIEWS)/$(TOP)_ss.spef $(ABSTRACT_VIEWS_DIR)
	cp $(ABSTRACT_VIEWS)/views_func.sdc $(ABSTRACT_VIEWS_DIR)/work
	$(call layout,$(ABSTRACT_VIEWS)/database.tcl,$(ABSTRACT_VIEWS)/$(TOP).v,$(ABSTRACT_VIEWS_DIR))
	$(call handoff_session,flow/handoff_views.tcl,func,slow,$(ABSTRACT_VIEWS_DIR)/$(TOP).odb,$(ABSTRACT_VIEWS_DIR))
	python3 scripts/check_abstract.py prepare --netlist $(ABSTRACT_VIEWS_DIR)/$(TOP).v --cell $(TOP) \
		--sample $(ABSTRACT_VIEWS_DIR)/work/sample.tsv --wrapper $(ABSTRACT_VIEWS_DIR)/work/abstract_top.v
	for side in flat abstract; do \
		$(call abstract_timing,$${side},func,slow,$(ABSTRACT_VIEWS_DIR)); \
	done
	python3 scripts/check_abstract.py check --netlist $(ABSTRACT_VIEWS_DIR)/$(TOP).v --cell $(TOP) \
		--liberty $(ABSTRACT_VIEWS_DIR)/$(TOP)_func_ss.lib --timing $(ABSTRACT_VIEWS_DIR)/work --view func_slow \
		--tolerance $(ABSTRACT_TOLERANCE) --pessimism $(ABSTRACT_PESSIMISM)

# Protocol models, outside CI: every search must finish and every switched-in fault must be found
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	MODEL_BUILD=$(BUILD)/model bash scripts/run_models.sh

# Floorplan and scan targets
check: $(PLACED)
	python3 scripts/cell_counts.py --check $(SYNTH_DIR)/cell_usage.txt
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DIR)/floorplan.def --stage floorplan --pending signoff/pending \
		> $(FLOORPLAN_DIR)/check.txt || { cat $(FLOORPLAN_DIR)/check.txt; exit 1; }
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --synchronizers $(SYNCHRONIZERS) --scan \
		> $(PLACE_DIR)/check.txt || { cat $(PLACE_DIR)/check.txt; exit 1; }
	@echo "floorplan and scan targets met"

# The same check on a placement with known faults must fail on each of them
FAULTS := tests/cases/placement_faults

check-faults: $(PLACED)
	@mkdir -p $(CI_DIR)/faults
	python3 scripts/def_faults.py $(FAULTS)/faults.txt $(PLACE_DIR)/placed.def $(CI_DIR)/faults/placed.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/faults/placed.def --synchronizers $(SYNCHRONIZERS) --scan \
		> $(CI_DIR)/faults/check.txt; test $$? = 1 || { cat $(CI_DIR)/faults/check.txt; echo "the check did not fail"; exit 1; }
	@while read -r line; do \
		grep ^FAIL $(CI_DIR)/faults/check.txt | grep -qF "$$line" || { echo "the check missed: $$line"; exit 1; }; \
	done < $(FAULTS)/expected.txt
	@echo "the check found every fault of $(FAULTS)"

# Equivalence of the routed netlist with the RTL, scan taken off both sides
EQUIVALENCE_DIR ?= $(BUILD)/route/equivalence

equivalence: $(LAYOUT)
	$(call prove,$(EQUIVALENCE_DIR),$(ECO_DIR)/eco.v,$(SYNTH_DIR)/hints,$(SYNTH_DIR)/files.txt)

# Unit benches, each with its own file list
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))

unit-%:
	@mkdir -p $(CI_DIR)/unit
	@test -f tb/unit/$*.f || { echo "tb/unit/$*.f, the bench's file list, is missing"; exit 1; }
	$(call simulate,tb/unit/$*.f,$*,$(CI_DIR)/unit/$*.log) \
		|| { tail -5 $(CI_DIR)/unit/$*.log; $(call first_error,$(CI_DIR)/unit/$*.log); exit 1; }
	@tail -1 $(CI_DIR)/unit/$*.log | grep -Eq '^(BENCH )?PASS' || { tail -5 $(CI_DIR)/unit/$*.log; echo "no PASS line at the end"; exit 1; }

unit: $(addprefix unit-,$(UNIT_BENCHES))

# The top-level testbench on the RTL, with mutants and coverage
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

function: $(VIEW_LIBS)
	$(signoff_run) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/function

# Memory views for sign-off's power, without the platform's energy and leakage
VIEW_LIBS := $(addprefix $(BUILD)/views/,$(addsuffix .lib,fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46 fakeregfile_128x64))

$(VIEW_LIBS) &: scripts/memory_views.tcl flow/setup.tcl
	tclsh scripts/memory_views.tcl $(BUILD)/views

views: $(VIEW_LIBS)

# Constraints and taps of the placed layout
early: $(PLACED) $(VIEW_LIBS)
	$(signoff_run) --early $(PLACE_DIR)/placed.def --out $(EARLY_DIR)

test:
	BUILD=$(BUILD) CI_DIR=$(CI_DIR) scripts/run_tests.sh $(UNIT_BENCHES)

pictures: $(PLACED)
	$(call picture,$(PLACE_DIR)/placed.def,$(PLACE_DIR))

# The same pictures of the layout that the ECO stage writes, in $(ECO_DIR)/pictures as eco*.png
layout-pictures: $(LAYOUT)
	mkdir -p $(ECO_DIR)/pictures
	$(call picture,$(LAYOUT_DEF),$(ECO_DIR)/pictures)

# The whole level: layout to GDS, the sign-off command, then the project's own checks of the layout
# Five checks at a time: the whole run signoff-05 took 4 hours 46 minutes that way, and the machine
# (47 GB) held at most 39 GB with a second, two-job run beside it; at two checks at a time the deck's
# windows alone took most of a day (signoff-03b). Its figures go to runs/signoff.csv. The clock tables
# come first, since the faults check plants its faults in copies of them.
SIGNOFF_BARS := --record
signoff: $(FINAL) $(VIEW_LIBS)
	status=0; $(MAKE) -k --no-print-directory clocks capture-skew || status=1; \
	$(signoff_run) -j 5 $(SIGNOFF_BARS) || status=1; \
	$(MAKE) -k --no-print-directory route-check scan-flush reset-x || status=1; exit $$status

# A release: the same run with the release bars, which allow nothing open, compared with
# runs/signoff.csv rather than writing it, and beside it the hand-off views and their check (38
# minutes, at most 4.4 GB), whose log is printed when both have ended. The views' make holds the
# layout that this one has brought up to date, so the two never check the stages at once.
release: $(FINAL) $(VIEW_LIBS)
	status=0; $(MAKE) --no-print-directory -o $(LAYOUT) -o $(FINAL) handoff > $(BUILD)/handoff.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_BARS=--release signoff || status=1; \
	wait $$views || { status=1; echo "make handoff failed"; }; cat $(BUILD)/handoff.log; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(CI_DIR)

FORCE:

space := $(subst ,, )
define newline


endef
