# The Makefile includes this file after its own rules, so that BUILD and the flow's targets are known.

DFT_THREADS ?= 4
export DFT_THREADS

# The last database of the flow through placement, and the chains that its stitching reported.
DFT_DB ?= $(BUILD)/detail_place/detail_place.odb
DFT_CHAINS ?= $(BUILD)/global_place/scan_chains.rpt

.PHONY: equiv scan_shift reset_x dft dft_bad

# EQUIVALENCE
# The placed netlist with scan, against the RTL that synthesis read.
equiv: $(BUILD)/report/placed.def
	tools/equiv.sh $(DFT_DB) $(BUILD)/synth/files.f

# SCAN SHIFT
scan_shift: $(BUILD)/report/placed.def
	tools/scan_shift.sh $(DFT_DB) $(DFT_CHAINS)

# RESET
# The RTL that synthesis read, and its netlist.
reset_x: $(BUILD)/synth/mitre_ffe.v
	tools/reset_x.sh $(BUILD)/synth/files.f $(BUILD)/synth/mitre_ffe.v

dft: equiv scan_shift reset_x

# BAD INPUTS
# Each check run once on a broken copy, where it must fail with its own verdict.
DFT_LOGS := build/dft/logs
dft_bad: $(BUILD)/report/placed.def
	@mkdir -p $(DFT_LOGS); status=0; \
	tools/equiv.sh --invert-gate $(DFT_DB) $(BUILD)/synth/files.f > $(DFT_LOGS)/equiv_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(DFT_LOGS)/equiv_bad.log \
		&& echo "equiv: fails on an inverted gate" || { echo "equiv: did not fail on an inverted gate"; status=1; }; \
	tools/equiv.sh --move-gate $(DFT_DB) $(BUILD)/synth/files.f > $(DFT_LOGS)/equiv_gate_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'EQUIV PATTERN FAIL' $(DFT_LOGS)/equiv_gate_bad.log \
		&& grep -q 'EQUIV fold proof: NOT-EQUIVALENT' $(DFT_LOGS)/equiv_gate_bad.log \
		&& grep -q 'Verdict: NOT-EQUIVALENT' $(DFT_LOGS)/equiv_gate_bad.log \
		&& echo "equiv: fails on a moved enable gate" || { echo "equiv: did not fail on a moved enable gate"; status=1; }; \
	tools/scan_shift.sh --break-chain $(DFT_DB) $(DFT_CHAINS) > $(DFT_LOGS)/scan_shift_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'SCAN SHIFT FAIL: [0-9]* mismatching bits' $(DFT_LOGS)/scan_shift_bad.log \
		&& echo "scan_shift: fails on a broken chain" || { echo "scan_shift: did not fail on a broken chain"; status=1; }; \
	tools/reset_x.sh --drop-reset $(BUILD)/synth/files.f > $(DFT_LOGS)/reset_x_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'RESET_X FAIL: a control output was unknown' $(DFT_LOGS)/reset_x_bad.log \
		&& echo "reset_x: fails on a dropped reset" || { echo "reset_x: did not fail on a dropped reset"; status=1; }; \
	exit $$status
