# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis script, run as: $(SYNTH_RUN) TOP FILE..
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout stage, run as: $(PNR_RUN) LOG SCRIPT
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log

# Equivalence of a netlist against the RTL, run as: $(EQUIV_RUN) OPTIONS FILE..
EQUIV_RUN = python3 tools/equiv.py

# Versions, for the stage stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) --version 2>/dev/null; $(EQUIV) --version 2>/dev/null)

# Lines of the synthesis log that summarize size and timing, as: grep -E '$(SYNTH_SUMMARY)' LOG
SYNTH_SUMMARY := ^Note: \[FLOW-04[0-2]\]
