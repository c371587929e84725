# The Makefile includes this file after its own rules, so that BUILD and the flow's targets are known.

DFT_THREADS ?= 4
export DFT_THREADS

# The last database of the flow through placement.
DFT_DB ?= $(BUILD)/detail_place/detail_place.odb

.PHONY: equiv

# EQUIVALENCE
# The placed netlist with scan, against the RTL that synthesis read.
equiv: $(BUILD)/report/placed.def
	tools/equiv.sh $(DFT_DB) $(BUILD)/synth/files.f
