# Tool command lines, included by the Makefile

THREADS := 8

# Synthesis: $(call synthesize,OUTDIR,FILELIST)
# From 32 bits up the same 39,876 flops get inferred clock gates; 64 halves the gates of 32 (579
# against 1,089) at no cost in area, and keeps each gate's subtree shallower than 128 would.
CLOCK_GATE_BITS := 64
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl top=$(TOP) files=$(2) sdc=constraints/func.sdc out=$(1) threads=$(THREADS) gate_bits=$(CLOCK_GATE_BITS) > $(1)/synth.log 2>&1

# Synthesis with the units kept apart, for their cell counts only: $(call synthesize_units,OUTDIR,FILELIST)
synthesize_units = gatesyn --run-record $(1)/run.json tools/unit_sizes.tcl top=$(TOP) files=$(2) sdc=constraints/func.sdc out=$(1) threads=$(THREADS) gate_bits=$(CLOCK_GATE_BITS) > $(1)/synth.log 2>&1

# Layout step: $(call layout,SCRIPT,INPUT,OUTDIR)
layout = STAGE_IN=$(2) STAGE_OUT=$(3) laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(notdir $(basename $(1))).log $(1) > /dev/null \
	|| { tail -40 $(3)/$(notdir $(basename $(1))).log; exit 1; }

# Clock tables at one corner: $(call measure_clocks,CORNER,DATABASE,OUTDIR,PARASITICS)
measure_clocks = CORNER=$(1) PARASITICS=$(4) STAGE_IN=$(2) STAGE_OUT=$(3) laypnr -threads $(THREADS) -no_splash -exit \
	-log $(3)/clock_latency_$(1).log scripts/clock_latency.tcl > /dev/null || { tail -20 $(3)/clock_latency_$(1).log; exit 1; }

# Pictures and congestion: $(call picture,DEF,OUTDIR)
picture = QT_QPA_PLATFORM=offscreen STAGE_IN=$(1) STAGE_OUT=$(2) openroad -threads $(THREADS) -no_splash -no_init -exit scripts/pictures.tcl > $(2)/pictures.log 2>&1

# Unit bench: $(call simulate,FILELIST,TOP,LOG), and the first error of its log
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 > $(3) 2>&1
first_error = grep -m1 -E '^(ERROR|FATAL)|error:|BENCH FAIL' $(1)

# Equivalence with the RTL: $(call prove,WORKDIR,NETLIST,HINTS,FILELIST)
prove = tools/equivalence.sh $(1) $(2) $(3) $(4) $(THREADS)

# Sign-off
signoff_run = signoff run -j 4 signoff/$(TOP).toml

# Versions, which count as inputs of each stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# Hand-off views, one session at a time on at most four threads:
# $(call handoff_session,SCRIPT,MODE,CORNER,DATABASE,HANDOFFDIR)
HANDOFF_THREADS := 4
handoff_session = HANDOFF_MODE=$(2) CORNER=$(3) STAGE_IN=$(4) STAGE_OUT=$(5) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit \
	-log $(5)/work/$(notdir $(basename $(1)))_$(2)_$(3).log $(1) > /dev/null \
	|| { tail -20 $(5)/work/$(notdir $(basename $(1)))_$(2)_$(3).log; exit 1; }

# Port timing of the flat layout or of its timing abstract: $(call abstract_timing,SIDE,MODE,CORNER,HANDOFFDIR)
abstract_timing = ABSTRACT_SIDE=$(1) HANDOFF_MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(4) sta -no_splash -threads $(HANDOFF_THREADS) -exit \
	scripts/abstract_timing.tcl > $(4)/work/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(4)/work/$(1)_$(2)_$(3).log; exit 1; }

# Hand-off SPEF from the layout's DEF, as sign-off extracts it: $(call handoff_spef,DEF,HANDOFFDIR)
handoff_spef = STAGE_IN=$(1) STAGE_OUT=$(2) openroad -threads $(HANDOFF_THREADS) -no_splash -no_init -exit flow/handoff_spef.tcl \
	> $(2)/work/handoff_spef.log 2>&1 && test -s $(2)/$(TOP)_ss.spef || { tail -20 $(2)/work/handoff_spef.log; exit 1; }
