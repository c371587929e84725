include tools/tools.mk

BUILD := build/flow
# LANES overrides the top's parameter of that name; empty keeps the RTL's value.
LANES ?=
export THREADS LANES

# RTL files come from design.json unless RTL_FILES is given.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/mitre_ffe.sdc
FLOW_COMMON := flow/settings.tcl flow/checks.tcl $(SDC)

PLACE_STAGES := floorplan macros pins scan_swap pdn global_place detail_place

.PHONY: all synth floorplan place report picture check early cts route gds signoff clean FORCE
all: place

# A stage reruns when the content of its inputs changes. Each stamp holds the hash of those inputs and
# is rewritten only when the hash differs, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(LANES) $(RTL_FILES)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,tools/synth.tcl $(SDC) $(RTL_FILES))

$(BUILD)/synth/mitre_ffe.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	SYNTH_FILE_LIST=$(BUILD)/synth/files.f SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -A3 '^=== mitre_ffe' $(BUILD)/synth/cells.rpt | tail -1

synth: $(BUILD)/synth/mitre_ffe.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(FLOW_COMMON) flow/$(1).tcl $(3) $(2))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/mitre_ffe.v,))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,pins,$(BUILD)/macros/macros.odb,))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pins/pins.odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/scan_swap.odb,))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn/pdn.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,detail_place,$(BUILD)/global_place/global_place.odb,))

floorplan: $(BUILD)/pins/pins.odb

# REPORTS
$(BUILD)/report/inputs.sha: FORCE $(BUILD)/detail_place/detail_place.odb
	$(call stamp,$(FLOW_COMMON) flow/report.tcl $(BUILD)/detail_place/detail_place.odb)

$(BUILD)/report/placed.def: $(BUILD)/report/inputs.sha
	REPORT_STAGE=detail_place $(PNR_RUN) flow/report.tcl > $(BUILD)/logs/report.log 2>&1 || { tail -20 $(BUILD)/logs/report.log; exit 1; }
	@cat $(BUILD)/report/summary.rpt

$(BUILD)/report/placed.png: $(BUILD)/report/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

report: $(BUILD)/report/placed.def
picture: $(BUILD)/report/placed.png

# CHECKS
check: $(BUILD)/report/placed.def
	CHECK_DEF=$< $(PNR_RUN) flow/check_floorplan.tcl

place: $(BUILD)/report/placed.def check

early: $(BUILD)/report/placed.def
	$(SIGNOFF) run signoff/mitre_ffe.toml --early $<

# LATER STAGES
cts route gds:
	@echo "the $@ stage is not written yet"; exit 1

signoff:
	$(SIGNOFF) run signoff/mitre_ffe.toml

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(addprefix $(BUILD)/,$(PLACE_STAGES)) $(BUILD)/report $(BUILD)/logs

FORCE:
