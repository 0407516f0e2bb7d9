# Equivalence of the stitched slice with its RTL, scan_en held at 0

# $(PROVE_SLICE) NETLIST STAGES_DIR WORK_DIR RTL..
PROVE_SLICE = GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' tools/prove_slice.sh

# the folder that synthesis writes for the check
SLICE_STAGES_DIR = $(SLICE_BUILD)/synth/stages
