# Tools and their command lines, one variable for each flow step

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(SYNTHESIZE) LEVEL OUT_DIR SOURCES..
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# one layout stage: $(LAYOUT) SCRIPT, with SLICE_BUILD set for the slice
LAYOUT = $(LAYPNR) -exit

# simulation: $(SIMULATE) -f FILES.f --top TB --seed N
SIMULATE = $(POPPY) sim

# equivalence: $(PROVE) JOB.yaml, run in the job's own folder
PROVE = $(EQCHECK) --config

# versions, part of every stage key
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) -version 2>&1)
