# Tool command lines, included by the Makefile

THREADS := 8

# Synthesis: $(call synthesize,OUTDIR,FILELIST)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl top=$(TOP) files=$(2) sdc=constraints/func.sdc out=$(1) threads=$(THREADS) > $(1)/synth.log 2>&1

# Layout step: $(call layout,SCRIPT,INPUT,OUTDIR)
layout = STAGE_IN=$(2) STAGE_OUT=$(3) laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(notdir $(basename $(1))).log $(1) > /dev/null \
	|| { tail -40 $(3)/$(notdir $(basename $(1))).log; exit 1; }

# Pictures and congestion: $(call picture,DEF,OUTDIR)
picture = QT_QPA_PLATFORM=offscreen STAGE_IN=$(1) STAGE_OUT=$(2) openroad -threads $(THREADS) -no_splash -no_init -exit scripts/pictures.tcl > $(2)/pictures.log 2>&1

# Sign-off
signoff_run = signoff run -j 4 signoff/$(TOP).toml

# Versions, which count as inputs of each stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)
