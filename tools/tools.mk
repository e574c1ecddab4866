# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Versions go into the content stamps, so that a new release of either tool rebuilds its stages.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1)

# Messages by which either tool reports a constraint that names nothing.
UNMATCHED_CONSTRAINT := SDC-002|STA-0(36[0-9]|471|138)\]
