include tools/tools.mk

BUILD := build/flow
# LANES overrides the top's parameter of that name; empty keeps the RTL's value.
LANES ?=
# CLK_PERIOD is the func period in ns that synthesis and layout aim at: the 100 MHz grade, whose
# layouts the 75 MHz grade signs off too.
CLK_PERIOD ?= 10.0
# Synthesis aims 1 ns under it: the clock tree's skew and the routed wires took 0.3 to 0.45 ns from
# register paths that synthesis at 10.0 ns had met.
SYNTH_PERIOD ?= 9.0
# VARIANT names a layout variant of flow/ (s: the compact derivative Mitre-FFE-S); empty builds the
# released layouts. A variant's settings file and stage scripts stand in where it has them.
VARIANT ?=
export THREADS LANES CLK_PERIOD VARIANT

# The flow synthesizes the committed RTL. HEAD's rtl/ is exported into the build folder, so that edits
# in progress in the working tree stay out of the layout. RTL_FILES given on the command line wins.
HEAD_RTL := $(BUILD)/rtl_head
RTL_LIST := $(shell git show HEAD:design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
RTL_FILES ?= $(addprefix $(HEAD_RTL)/,$(RTL_LIST))
SDC := constraints/mitre_ffe.sdc
# A trial variant s_NAME reads the settings of s first.
FLOW_COMMON := flow/settings.tcl flow/checks.tcl $(SDC) $(if $(VARIANT),$(sort flow/settings_$(VARIANT).tcl $(wildcard flow/settings_$(firstword $(subst _, ,$(VARIANT))).tcl)))
stage_script = $(firstword $(wildcard $(if $(VARIANT),flow/$(1)_$(VARIANT).tcl)) flow/$(1).tcl)

PLACE_STAGES := floorplan macros pins scan_swap pdn global_place detail_place
ROUTE_STAGES := cts global_route route final

.PHONY: all synth floorplan place report picture check early cts route gds final_report clock_report co1_stage co1_stage_bad check_final worst_paths views signoff clean FORCE
all: place

# A stage reruns when the content of its inputs changes. Each stamp holds the hash of those inputs and
# is rewritten only when the hash differs, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(LANES) $(CLK_PERIOD) $(SYNTH_PERIOD) $(RTL_FILES)$(if $(VARIANT), variant $(VARIANT))"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	@rm -rf $(HEAD_RTL) && mkdir -p $(HEAD_RTL) && git archive HEAD rtl | tar -x -C $(HEAD_RTL)
	$(call stamp,tools/synth.tcl $(SDC) $(RTL_FILES))

$(BUILD)/synth/mitre_ffe.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	SYNTH_FILE_LIST=$(BUILD)/synth/files.f SYNTH_DIR=$(BUILD)/synth CLK_PERIOD=$(SYNTH_PERIOD) $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@awk '$$3 == "cells" {print "cells " $$1; exit}' $(BUILD)/synth/cells.rpt

synth: $(BUILD)/synth/mitre_ffe.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(2)
	$$(call stamp,$(FLOW_COMMON) $(call stage_script,$(1)) $(3) $(2))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) $(call stage_script,$(1)) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/mitre_ffe.v,))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,pins,$(BUILD)/macros/macros.odb,))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pins/pins.odb,flow/enable_gates.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/scan_swap.odb,))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn/pdn.odb,flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call layout_stage,detail_place,$(BUILD)/global_place/global_place.odb,))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place/detail_place.odb,))
$(eval $(call layout_stage,global_route,$(BUILD)/cts/cts.odb,))
$(eval $(call layout_stage,route,$(BUILD)/global_route/global_route.odb,flow/spares.tcl))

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

# TRIAL REPORT
# An arrangement's figures at global route, and its congestion map drawn from the route's guides.
.PHONY: trial_report
trial_report: $(BUILD)/global_route/global_route.odb $(BUILD)/report/placed.def
	@mkdir -p $(BUILD)/trial
	TRIAL_OUT=$(CURDIR)/$(BUILD)/trial $(PNR_RUN) flow/trial_report.tcl > $(BUILD)/trial/trial.log 2>&1 \
		|| { tail -20 $(BUILD)/trial/trial.log; exit 1; }
	python3 flow/trial_map.py $(BUILD)/trial/route.guide $(BUILD)/report/placed.def $(BUILD)/trial/congestion.rpt $(BUILD)/trial/congestion.png \
		| tee $(BUILD)/trial/map.txt
	python3 flow/trial_paths.py $(BUILD)/trial/near_paths.tsv > $(BUILD)/trial/paths.txt
	@cat $(BUILD)/trial/summary.rpt $(BUILD)/trial/paths.txt

# CHECKS
check: $(BUILD)/report/placed.def
	CHECK_DEF=$< $(PNR_RUN) flow/check_floorplan.tcl

place: $(BUILD)/report/placed.def check

early: $(BUILD)/report/placed.def
	$(SIGNOFF) run signoff/mitre_ffe.toml --early $<

# CLOCK TREE AND ROUTING
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb

# GDS
# The routed DEF is merged with the kit's cell and SRAM layouts.
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
$(BUILD)/final/mitre_ffe.gds: $(BUILD)/route/route.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/final/mitre_ffe.def -rd gds=$@ -rd "lefs=$(CELL_LEFS)" \
		-rd "cells=$(CELL_GDS)" -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/final/mitre_ffe.gds

# FINAL REPORT AND PICTURE
$(BUILD)/final/summary.rpt: $(BUILD)/route/route.odb flow/final_report.tcl
	$(PNR_RUN) flow/final_report.tcl > $(BUILD)/logs/final_report.log 2>&1 || { tail -20 $(BUILD)/logs/final_report.log; exit 1; }
	@cat $@

$(BUILD)/final/layout.png: $(BUILD)/route/route.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/mitre_ffe.def PICTURE_PNG=$@ PICTURE_RESOLUTION=5.0 $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }

final_report: $(BUILD)/final/summary.rpt

# CLOCK REPORT AND FINAL PLACEMENT CHECK
# The clock report measures insertion, skew and clock-tree slew at every corner and mode and fails
# above the limits; every corner and mode runs before the result is judged.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES := func shift
# CLOCK_LIMITS may set tighter limits (CLOCK_SKEW_LIMIT, CLOCK_INSERTION_LIMIT) than the specification's.
CLOCK_LIMITS ?=
clock_report: $(BUILD)/route/route.odb
	@status=0; for corner in $(CORNERS); do for mode in $(MODES); do \
		CLOCK_DEF=$(BUILD)/final/mitre_ffe.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(CLOCK_LIMITS) \
			$(PNR_RUN) flow/clock_report.tcl > $(BUILD)/logs/clock_$${corner}_$$mode.log 2>&1 || status=1; \
		grep '^CLOCK' $(BUILD)/logs/clock_$${corner}_$$mode.log; \
	done; done; exit $$status

# The clock tree's branches at ss on the routed layout (flow/clock_branches.tcl): each leaf's input
# arrival, delay and sinks, each node's spread, and the chains of the earliest and latest sinks.
.PHONY: clock_branches
clock_branches: $(BUILD)/route/route.odb
	@CLOCK_DEF=$(BUILD)/final/mitre_ffe.def BRANCH_OUT=$(CURDIR)/$(BUILD)/clock_branches $(PNR_RUN) flow/clock_branches.tcl \
		> $(BUILD)/logs/clock_branches.log 2>&1 || { tail -20 $(BUILD)/logs/clock_branches.log; exit 1; }
	@grep '^BRANCH' $(BUILD)/clock_branches/summary_ss_100C_1v60.rpt

# The stored energies' second register, which Rev A keeps free for change order CO-1: setup slack at
# ss and cell density around it. The bad run points the same check at lane 0's comparison stage.
co1_stage: $(BUILD)/route/route.odb
	@CO1_DEF=$(BUILD)/final/mitre_ffe.def $(PNR_RUN) flow/co1_stage.tcl > $(BUILD)/logs/co1_stage.log 2>&1; \
		status=$$?; grep '^CO1' $(BUILD)/logs/co1_stage.log; exit $$status

co1_stage_bad: $(BUILD)/route/route.odb
	@CO1_DEF=$(BUILD)/final/mitre_ffe.def CO1_STAGES='compare {u_select_l0/g_lane\[0\].code_q*} {u_select_l0/g_lane\[0\].greater_q*}' \
		$(PNR_RUN) flow/co1_stage.tcl > $(BUILD)/logs/co1_stage_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q '^CO1 FAIL compare: slack' $(BUILD)/logs/co1_stage_bad.log \
		&& echo "co1_stage: fails on the comparison stage" || { echo "co1_stage: did not fail on the comparison stage"; exit 1; }

check_final: $(BUILD)/route/route.odb
	CHECK_DEF=$(BUILD)/final/mitre_ffe.def $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/logs/check_final.log 2>&1; \
		status=$$?; grep -A40 '^CHECK' $(BUILD)/logs/check_final.log; exit $$status

# SHIFT CROSSINGS
# The proof behind shift's one clock exception: every path from ring_clk to clk ends on the D input of
# a scan flop whose scan enable is scan_en. From clk to ring_clk the same check must fail, on chain 7's
# lockup crossing, which ends on a scan input. SHIFT_DB names another layout's database, SHIFT_LOGS
# its log folder.
SHIFT_DB ?= $(BUILD)/route/route.odb
SHIFT_LOGS ?= $(BUILD)/logs
.PHONY: shift_crossings shift_crossings_bad
shift_crossings:
	@mkdir -p $(SHIFT_LOGS); SHIFT_DB=$(SHIFT_DB) $(PNR_RUN) flow/shift_crossings.tcl > $(SHIFT_LOGS)/shift_crossings.log 2>&1; \
		status=$$?; grep '^SHIFT CROSSINGS' $(SHIFT_LOGS)/shift_crossings.log | tail -1; exit $$status

shift_crossings_bad:
	@mkdir -p $(SHIFT_LOGS); SHIFT_DB=$(SHIFT_DB) SHIFT_FROM=clk SHIFT_TO=ring_clk $(PNR_RUN) flow/shift_crossings.tcl \
		> $(SHIFT_LOGS)/shift_crossings_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q '^SHIFT CROSSINGS FAULT .*/SCD .*the path ends on SCD' $(SHIFT_LOGS)/shift_crossings_bad.log \
		&& echo "shift_crossings: fails from clk to ring_clk on chain 7's lockup crossing" \
		|| { echo "shift_crossings: did not fail from clk to ring_clk"; exit 1; }

# WORST PATHS
# The five worst paths of clk, setup at ss and hold at ff, with their logic levels, cell and wire
# delay, clock skew and place in the floorplan.
worst_paths: $(BUILD)/route/route.odb
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		PATHS_CORNER=$$corner PATHS_OUT=$(CURDIR)/$(BUILD)/paths $(PNR_RUN) flow/worst_paths.tcl > $(BUILD)/logs/paths_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/paths_$$corner.log; exit 1; }; \
	done
	python3 flow/worst_paths.py $(BUILD)/paths/max_ss_100C_1v60.rpt $(BUILD)/paths/min_ff_n40C_1v95.rpt | tee $(BUILD)/paths/summary.txt
	python3 flow/census.py $(BUILD)/paths ss_100C_1v60 | tee $(BUILD)/paths/census.txt

# CELLS AND POWER BY ORIGIN AND CLASS
# Read from a build folder with its stage databases and whole sign-off run (this checkout's unless
# BREAKDOWN_INPUT names another); the tables go to build/breakdown/tables.txt.
BREAKDOWN_INPUT ?= build
.PHONY: breakdown
breakdown:
	@mkdir -p build/breakdown
	BREAKDOWN_INPUT=$(abspath $(BREAKDOWN_INPUT)) BREAKDOWN_OUTPUT=$(CURDIR)/build/breakdown THREADS=2 \
		$(PNR_RUN) flow/breakdown.tcl > build/breakdown/breakdown.log 2>&1 || { tail -20 build/breakdown/breakdown.log; exit 1; }
	python3 flow/breakdown.py $(abspath $(BREAKDOWN_INPUT)) $(CURDIR)/build/breakdown > build/breakdown/tables.txt \
		|| { tail -5 build/breakdown/tables.txt; exit 1; }
	@head -3 build/breakdown/tables.txt

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, constraints of both modes, and a Liberty model and SPEF for each corner,
# each corner in a session of its own.
# The arguments are the routed database, the views' folder and the logs' folder.
VIEWS = mkdir -p $(2) $(3); for mode in $(MODES); do \
		VIEW_DB=$(1) VIEW_OUT=$(CURDIR)/$(2) VIEW_MODE=$$mode $(PNR_RUN) flow/views.tcl > $(3)/views_$$mode.log 2>&1 \
			|| { tail -20 $(3)/views_$$mode.log; exit 1; }; \
		grep '^VIEWS' $(3)/views_$$mode.log; \
	done; \
	for corner in $(CORNERS); do \
		VIEW_DB=$(1) VIEW_OUT=$(CURDIR)/$(2) VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(3)/views_$$corner.log 2>&1 \
			|| { tail -20 $(3)/views_$$corner.log; exit 1; }; \
		grep '^VIEWS' $(3)/views_$$corner.log; \
	done
HANDOFF := $(BUILD)/handoff
views: $(BUILD)/final/mitre_ffe.gds
	@$(call VIEWS,$(BUILD)/route/route.odb,$(HANDOFF),$(BUILD)/logs)
	cp $(BUILD)/final/mitre_ffe.gds $(HANDOFF)/
	@ls $(HANDOFF)

# Each corner's Liberty model read into a one-instance top, its port slacks held to those of the
# routed block with its own parasitics. The bad case of each revision reads its slow model as the
# fast one, after timing the block flat at the fast corner itself, and must fail on the gap between
# model and block.
VIEWS_CHECK = status=0; for corner in $(CORNERS); do \
		for part in flat model; do \
			VIEW_DB=$(1) VIEW_OUT=$(CURDIR)/$(2) VIEW_CORNER=$$corner VIEW_PART=$$part $(PNR_RUN) flow/views_check.tcl \
				> $(2)/check_$${part}_$$corner.log 2>&1 || status=1; \
			grep '^VIEWS' $(2)/check_$${part}_$$corner.log | grep -v FAULT; \
		done; \
	done; exit $$status
VIEWS_CHECK_BAD = VIEW_DB=$(1) VIEW_OUT=$(CURDIR)/$(2) VIEW_CORNER=ff_n40C_1v95 VIEW_PART=flat $(PNR_RUN) flow/views_check.tcl \
		> $(2)/check_bad_flat.log 2>&1 || { tail -5 $(2)/check_bad_flat.log; exit 1; }; \
	VIEW_OUT=$(CURDIR)/$(2) VIEW_CORNER=ff_n40C_1v95 VIEW_PART=model VIEW_LIB=$(CURDIR)/$(2)/mitre_ffe_ss_100C_1v60.lib \
		$(PNR_RUN) flow/views_check.tcl > $(2)/check_bad.log 2>&1; \
	[ $$? -eq 1 ] && grep -Eq '^VIEWS ff_n40C_1v95 FAULT .* (optimistic|pessimistic) by' $(2)/check_bad.log \
		&& grep -q '^VIEWS ff_n40C_1v95 FAIL' $(2)/check_bad.log \
		&& echo "$(3): fails with the slow model read as the fast one" \
		|| { echo "$(3): did not fail with the slow model read as the fast one"; exit 1; }
.PHONY: views_check views_check_bad views_check_bad_revb views_check_bad_revc
views_check: views
	@$(call VIEWS_CHECK,$(BUILD)/route/route.odb,$(HANDOFF))

views_check_bad: views
	@$(call VIEWS_CHECK_BAD,$(BUILD)/route/route.odb,$(HANDOFF),views_check)

# INTEGRATION FIGURES
# The figures of the integration notes from each revision's final layout: clock insertion at every
# corner, each in a session of its own, then the supply pins, layers, keep-out and scan chains, with
# the rail currents from that revision's sign-off reports. A figure that can't be measured fails.
INTEGRATION_REPORT = mkdir -p $(2); status=0; for corner in $(CORNERS) layout; do \
		INTEGRATION_DEF=$(1) INTEGRATION_OUT=$(CURDIR)/$(2) INTEGRATION_SIGNOFF=$(3) INTEGRATION_CORNER=$$corner \
			$(PNR_RUN) flow/integration_report.tcl > $(2)/$$corner.log 2>&1 || status=1; \
		grep '^INTEGRATION' $(2)/$$corner.log; \
	done; exit $$status
# The rail currents are read from a whole sign-off run of the same layout at the func period in
# force. Each revision's sign-off folder can be given on the command line.
INTEGRATION_SIGNOFF ?= $(SIGNOFF_100_OUT)
INTEGRATION_SIGNOFF_REVB ?= $(REVB_SIGNOFF_100_OUT)
INTEGRATION_SIGNOFF_REVC ?= $(REVC_SIGNOFF_100_OUT)
.PHONY: integration_report integration_report_revb integration_report_revc
integration_report: $(BUILD)/route/route.odb
	@$(call INTEGRATION_REPORT,$(BUILD)/final/mitre_ffe.def,$(BUILD)/integration,$(INTEGRATION_SIGNOFF))

integration_report_revb: revb
	@$(call INTEGRATION_REPORT,$(REVB)/final/mitre_ffe.def,$(REVB)/integration,$(INTEGRATION_SIGNOFF_REVB))

integration_report_revc: revc
	@$(call INTEGRATION_REPORT,$(REVC)/final/mitre_ffe.def,$(REVC)/integration,$(INTEGRATION_SIGNOFF_REVC))

# The bad case takes the rail currents of Rev B's sign-off for Rev A's layout.
.PHONY: integration_report_bad
integration_report_bad: $(BUILD)/route/route.odb
	@mkdir -p $(BUILD)/integration/bad; INTEGRATION_DEF=$(BUILD)/final/mitre_ffe.def INTEGRATION_OUT=$(CURDIR)/$(BUILD)/integration/bad \
		INTEGRATION_SIGNOFF=$(INTEGRATION_SIGNOFF_REVB) INTEGRATION_CORNER=layout $(PNR_RUN) flow/integration_report.tcl \
		> $(BUILD)/integration/bad/layout.log 2>&1; \
		[ $$? -eq 1 ] && grep -q '^INTEGRATION FAULT layout: sign-off in .* did not analyse' $(BUILD)/integration/bad/layout.log \
		&& echo "integration_report: fails with another layout's sign-off" \
		|| { echo "integration_report: did not fail with another layout's sign-off"; exit 1; }

# SPEED GRADE
# The 100 MHz configurations read a design file whose core clock is 10.0 ns, so that the bench runs and
# the workload's power are those of that clock. Each is written from the revision's own design.json.
GRADE100_JSON = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["clocks"][0]["period_ns"] = 10.0; d["clocks"][0]["target_ns"] = 10.0; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $(2)
.PHONY: grade100
grade100: build/grade100/design.json

build/grade100/design.json: design.json
	@mkdir -p $(@D)
	@$(call GRADE100_JSON,$<,$@)

# SIGN-OFF
# Rebuilds every result to GDS, then runs the sign-off command on the three revisions in both speed
# grades (the same layouts at 13.333 and 10.0 ns) and on the derivative Mitre-FFE-S at 10.0 ns, and the
# project's own checks, and writes the hand-off views and the figures of the documents. It fails unless every sign-off run passes whole and every
# check passes; the pending list only lets the command's verdict be OPEN, which still fails here.
# SIGNOFF_JOBS runs of the command go side by side, each with SIGNOFF_THREADS threads. Three whole
# runs and the own checks together took the machine's 47 GB, and one run was killed.
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 7
SIGNOFF_OUT := build/signoff/full
SIGNOFF_100_OUT := build/signoff/full_100
# RELEASE=1 holds every run of both grades to the command's release bars, under which nothing may
# be open. RECORD=1 writes each run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_100_FLAGS := $(SIGNOFF_FLAGS)

# One run of the command: configuration, its -D options, output folder, log and flags. The verdict is
# read from the log afterwards, so that the other runs go on. The flow's CLK_PERIOD stays out of the
# command's environment, where the constraints would read it for a configuration that sets none:
# the 75 MHz runs were timed at 10.0 ns under make.
SIGNOFF_RUN = mkdir -p $(dir $(4)); env -u CLK_PERIOD $(SIGNOFF) run $(1) $(2) $(5) -j $(SIGNOFF_THREADS) --out $(3) > $(4) 2>&1; \
	echo "== $(1) $(5)"; grep -E '^(PASS|FAIL|ERROR|OPEN|PENDING|N/A|SIGNOFF)' $(4); true
SIGNOFF_LOGS = $(BUILD)/logs/signoff.log $(REVB)/logs/signoff.log $(REVC)/logs/signoff.log
SIGNOFF_100_LOGS = $(BUILD)/logs/signoff_100.log $(REVB)/logs/signoff_100.log $(REVC)/logs/signoff_100.log $(S)/logs/signoff.log
.PHONY: signoff signoff_commands signoff_a75 signoff_a100 signoff_b75 signoff_b100 signoff_c75 signoff_c100 own_checks
signoff:
	@rm -f $(SIGNOFF_LOGS) $(SIGNOFF_100_LOGS) build/own_checks.log build/s_trials.log
	@$(MAKE) --no-print-directory s $(REVB)/src/rtl.sha
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff_commands
	@status=0; for log in $(SIGNOFF_LOGS) $(SIGNOFF_100_LOGS); do \
		tail -1 $$log 2>/dev/null | grep -q '^SIGNOFF PASS' || { echo "not signed off: $$log"; status=1; }; \
	done; \
	tail -1 build/own_checks.log | grep -q '^OWN CHECKS PASS' || { echo "own checks failed: build/own_checks.log"; status=1; }; \
	tail -1 build/s_trials.log | grep -q '^S TRIALS PASS' || { echo "clock tree trials failed: build/s_trials.log"; status=1; }; \
	$(MAKE) --no-print-directory integration_report integration_report_revb integration_report_revc integration_report_bad s_integration_report || status=1; \
	exit $$status

# The own checks take a slot of their own beside the sign-off runs, and so do the derivative's clock
# tree trials. The derivative's layout and Rev B's sources are made before them, so that the runs
# take the layout as built and no two jobs write the sources at once.
signoff_commands: signoff_a75 own_checks signoff_a100 signoff_b75 signoff_b100 signoff_c75 signoff_c100 signoff_s_run s_trials_run

# The project's own checks of the three layouts, the hand-off views with their checks and the worst
# paths. The integration figures follow the sign-off runs, since their rail currents come from the
# 100 MHz runs.
own_checks: $(BUILD)/final/mitre_ffe.gds revc
	@status=0; { \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory check_final || status=1; \
	$(MAKE) --no-print-directory co1_stage || status=1; \
	$(MAKE) --no-print-directory shift_crossings shift_crossings_bad || status=1; \
	$(MAKE) --no-print-directory dft || status=1; \
	$(MAKE) --no-print-directory revb_checks || status=1; \
	$(MAKE) --no-print-directory revc_checks || status=1; \
	$(MAKE) --no-print-directory views_check views_check_bad views_check_revb views_check_bad_revb views_check_revc views_check_bad_revc || status=1; \
	$(MAKE) --no-print-directory worst_paths || status=1; \
	$(MAKE) --no-print-directory s_checks_run || status=1; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	} > build/own_checks.log 2>&1; grep -E '^(CLOCK|CHECK|CO1|SHIFT|VIEWS|DFT|OWN|s_|shift_)' build/own_checks.log | grep -v FAULT; true

signoff_a75: $(BUILD)/final/mitre_ffe.gds $(BUILD)/final/summary.rpt
	@$(call SIGNOFF_RUN,signoff/mitre_ffe.toml,,$(SIGNOFF_OUT),$(BUILD)/logs/signoff.log,$(SIGNOFF_FLAGS))

signoff_a100: $(BUILD)/final/mitre_ffe.gds $(BUILD)/final/summary.rpt build/grade100/design.json
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_100.toml,,$(SIGNOFF_100_OUT),$(BUILD)/logs/signoff_100.log,$(SIGNOFF_100_FLAGS))

# The release: every result rebuilt and signed off under the release bars, with the mutant proofs.
.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=1 || status=1; \
	$(MAKE) --no-print-directory proofs proofs_bad || status=1; \
	exit $$status

# REV B
# The change orders on Rev A's routed database. Their RTL and bench changes are patches in eco/,
# applied to copies of rtl/ and tb/ in build/revb/src; each layout change is a script that starts
# from the routed database of the stage before.
REVB := build/revb
REVB_RTL_PATCHES := eco/co1/rtl.patch eco/co2/rtl.patch
REVB_TB_PATCHES := $(wildcard eco/co1/tb.patch eco/co2/tb.patch eco/co2/tb_queue.patch)
REVB_RTL_LIST = $(RTL_LIST) rtl/ffe_stored_margin.sv rtl/ffe_clamp_report.sv rtl/ffe_clamp_queue.sv

$(REVB)/src/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD:rtl HEAD:tb HEAD:design.json; cat $(REVB_RTL_PATCHES) $(REVB_TB_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(REVB)/src/design.json: $(REVB)/src/inputs.sha
	@rm -rf $(REVB)/src/rtl $(REVB)/src/tb && git archive HEAD rtl tb | tar -x -C $(REVB)/src
	@for patch in $(REVB_RTL_PATCHES) $(REVB_TB_PATCHES); do \
		patch -d $(REVB)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = ["$(REVB)/src/" + f for f in sys.argv[1:]]; \
		d["bench"]["files"] = ["$(REVB)/src/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open("$@", "w"), indent=2)' $(REVB_RTL_LIST)

# The patched RTL's content alone, so that a change of the bench leaves the layout as it is.
$(REVB)/src/rtl.sha: $(REVB)/src/design.json
	@cat $(addprefix $(REVB)/src/,$(REVB_RTL_LIST)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Synthesis of the changed RTL, which the sign-off command's equivalence check reads.
$(REVB)/synth/mitre_ffe.v: $(REVB)/src/rtl.sha tools/synth.tcl $(SDC)
	@mkdir -p $(REVB)/synth $(REVB)/logs
	@printf '%s\n' $(addprefix $(REVB)/src/,$(REVB_RTL_LIST)) > $(REVB)/synth/files.f
	SYNTH_FILE_LIST=$(REVB)/synth/files.f SYNTH_DIR=$(REVB)/synth CLK_PERIOD=$(SYNTH_PERIOD) $(SYNTH_RUN) > $(REVB)/logs/synth.log 2>&1 \
		|| { tail -20 $(REVB)/logs/synth.log; exit 1; }

# CO-1: the margin block, synthesized alone and set into each lane.
$(REVB)/co1/ffe_stored_margin.v: $(REVB)/src/rtl.sha tools/synth_block.tcl constraints/eco_co1_margin.sdc
	@mkdir -p $(REVB)/co1 $(REVB)/logs
	SYNTH_TOP=ffe_stored_margin SYNTH_DIR=$(REVB)/co1 SYNTH_FILES=$(REVB)/src/rtl/ffe_stored_margin.sv SYNTH_SDC=constraints/eco_co1_margin.sdc \
		$(SYNTH_BLOCK_RUN) > $(REVB)/logs/co1_synth.log 2>&1 || { tail -20 $(REVB)/logs/co1_synth.log; exit 1; }

$(REVB)/co1/co1.odb: $(BUILD)/route/route.odb $(REVB)/co1/ffe_stored_margin.v flow/eco_co1.tcl $(FLOW_COMMON)
	ECO_BUILD=$(CURDIR)/$(REVB)/co1 ECO_DB=$(BUILD)/route/route.odb ECO_NETLIST=$(REVB)/co1/ffe_stored_margin.v \
		$(PNR_RUN) flow/eco_co1.tcl > $(REVB)/logs/co1.log 2>&1 || { tail -20 $(REVB)/logs/co1.log; exit 1; }
	@cat $(REVB)/co1/summary.rpt

# CO-2: the clamp test and request in the core, the clamp marks at the output queue and the flag in
# the ring node, each block synthesized alone. The test reads the collapse's sum registers, which the
# layout script finds by name.
CO2_CORE_FILES = $(REVB)/src/rtl/ffe_sync.sv $(REVB)/src/rtl/ffe_clamp_report.sv eco/co2/eco_co2_clamp_test.sv eco/co2/eco_co2_core.sv
CO2_OUTPUT_FILES = $(REVB)/src/rtl/ffe_clamp_queue.sv eco/co2/eco_co2_output.sv
CO2_RING_FILES = $(REVB)/src/rtl/ffe_sync.sv eco/co2/eco_co2_ring.sv
$(REVB)/co2/eco_co2_core.v: $(REVB)/src/rtl.sha tools/synth_block.tcl eco/co2/eco_co2_clamp_test.sv eco/co2/eco_co2_core.sv \
		constraints/eco_co2_core.sdc
	@mkdir -p $(REVB)/co2/core $(REVB)/logs
	SYNTH_TOP=eco_co2_core SYNTH_DIR=$(REVB)/co2/core SYNTH_FILES="$(CO2_CORE_FILES)" SYNTH_SDC=constraints/eco_co2_core.sdc \
		$(SYNTH_BLOCK_RUN) > $(REVB)/logs/co2_core_synth.log 2>&1 || { tail -20 $(REVB)/logs/co2_core_synth.log; exit 1; }
	cp $(REVB)/co2/core/eco_co2_core.v $@

$(REVB)/co2/eco_co2_output.v: $(REVB)/src/rtl.sha tools/synth_block.tcl eco/co2/eco_co2_output.sv constraints/eco_co2_output.sdc
	@mkdir -p $(REVB)/co2/output $(REVB)/logs
	SYNTH_TOP=eco_co2_output SYNTH_DIR=$(REVB)/co2/output SYNTH_FILES="$(CO2_OUTPUT_FILES)" SYNTH_SDC=constraints/eco_co2_output.sdc \
		$(SYNTH_BLOCK_RUN) > $(REVB)/logs/co2_output_synth.log 2>&1 || { tail -20 $(REVB)/logs/co2_output_synth.log; exit 1; }
	cp $(REVB)/co2/output/eco_co2_output.v $@

$(REVB)/co2/eco_co2_ring.v: $(REVB)/src/rtl.sha tools/synth_block.tcl eco/co2/eco_co2_ring.sv
	@mkdir -p $(REVB)/co2/ring $(REVB)/logs
	SYNTH_TOP=eco_co2_ring SYNTH_DIR=$(REVB)/co2/ring SYNTH_FILES="$(CO2_RING_FILES)" \
		$(SYNTH_BLOCK_RUN) > $(REVB)/logs/co2_ring_synth.log 2>&1 || { tail -20 $(REVB)/logs/co2_ring_synth.log; exit 1; }
	cp $(REVB)/co2/ring/eco_co2_ring.v $@

$(REVB)/co2/co2.odb: $(REVB)/co1/co1.odb $(REVB)/co2/eco_co2_core.v $(REVB)/co2/eco_co2_output.v $(REVB)/co2/eco_co2_ring.v \
		$(REVB)/synth/mitre_ffe.v flow/eco_co2.tcl flow/eco.tcl $(FLOW_COMMON)
	ECO_BUILD=$(CURDIR)/$(REVB)/co2 ECO_DB=$(REVB)/co1/co1.odb ECO_CORE_NETLIST=$(REVB)/co2/eco_co2_core.v \
		ECO_OUTPUT_NETLIST=$(REVB)/co2/eco_co2_output.v ECO_RING_NETLIST=$(REVB)/co2/eco_co2_ring.v \
		ECO_SYNTH=$(REVB)/synth/mitre_ffe.v \
		$(PNR_RUN) flow/eco_co2.tcl > $(REVB)/logs/co2.log 2>&1 || { tail -20 $(REVB)/logs/co2.log; exit 1; }
	@cat $(REVB)/co2/summary.rpt

# Final views of Rev B: the last change's DEF and netlist, and the merged GDS.
$(REVB)/final/mitre_ffe.gds: $(REVB)/co2/co2.odb flow/gds.py
	@mkdir -p $(REVB)/final
	cp $(REVB)/co2/mitre_ffe.def $(REVB)/co2/mitre_ffe.v $(REVB)/final/
	klayout -zz -r flow/gds.py -rd def=$(REVB)/final/mitre_ffe.def -rd gds=$@ -rd "lefs=$(CELL_LEFS)" \
		-rd "cells=$(CELL_GDS)" -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(REVB)/logs/gds.log 2>&1 \
		|| { tail -20 $(REVB)/logs/gds.log; exit 1; }
	@tail -1 $(REVB)/logs/gds.log

.PHONY: revb revb_checks views_revb
revb: $(REVB)/final/mitre_ffe.gds $(REVB)/synth/mitre_ffe.v

# Rev B's hand-off views, written as Rev A's from the last change's database.
REVB_HANDOFF := $(REVB)/handoff
views_revb: revb
	@$(call VIEWS,$(REVB)/co2/co2.odb,$(REVB_HANDOFF),$(REVB)/logs)
	cp $(REVB)/final/mitre_ffe.gds $(REVB_HANDOFF)/
	@ls $(REVB_HANDOFF)

.PHONY: views_check_revb
views_check_revb: views_revb
	@$(call VIEWS_CHECK,$(REVB)/co2/co2.odb,$(REVB_HANDOFF))

views_check_bad_revb: views_revb
	@$(call VIEWS_CHECK_BAD,$(REVB)/co2/co2.odb,$(REVB_HANDOFF),views_check_revb)

# The project's own checks on Rev B: the clock report at every corner and mode, the placement check,
# the scan shift through the lengthened chains and the four-state reset check.
revb_checks: revb
	@status=0; for corner in $(CORNERS); do for mode in $(MODES); do \
		CLOCK_DEF=$(REVB)/final/mitre_ffe.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_OUT=$(REVB)/clock_report \
			$(PNR_RUN) flow/clock_report.tcl > $(REVB)/logs/clock_$${corner}_$$mode.log 2>&1 || status=1; \
		grep '^CLOCK' $(REVB)/logs/clock_$${corner}_$$mode.log; \
	done; done; \
	CHECK_DEF=$(REVB)/final/mitre_ffe.def $(PNR_RUN) flow/check_floorplan.tcl > $(REVB)/logs/check_final.log 2>&1 || status=1; \
	grep -A40 '^CHECK' $(REVB)/logs/check_final.log; \
	$(MAKE) --no-print-directory shift_crossings SHIFT_DB=$(REVB)/co2/co2.odb SHIFT_LOGS=$(REVB)/logs || status=1; \
	DFT_WORK=$(REVB)/dft tools/scan_shift.sh $(REVB)/co2/co2.odb $(REVB)/co2/scan_chains.rpt || status=1; \
	DFT_WORK=$(REVB)/dft tools/reset_x.sh $(REVB)/synth/files.f $(REVB)/synth/mitre_ffe.v || status=1; \
	exit $$status

REVB_SIGNOFF_OUT := build/signoff/revb
REVB_SIGNOFF_100_OUT := build/signoff/revb_100
signoff_b75: revb
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_revb.toml,-D revb=$(REVB),$(REVB_SIGNOFF_OUT),$(REVB)/logs/signoff.log,$(SIGNOFF_FLAGS))

signoff_b100: revb $(REVB)/src/design_100.json
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_100_revb.toml,-D revb=$(REVB),$(REVB_SIGNOFF_100_OUT),$(REVB)/logs/signoff_100.log,$(SIGNOFF_100_FLAGS))

# REV C
# Change order CO-3 on Rev B: the margin of CO-1 becomes a quarter and IDENT reads 0xF3. Its RTL and
# bench patches are applied after Rev B's, to copies of rtl/ and tb/ in build/revc/src, and the bench
# reads its vectors from eco/co3/cases.
REVC := build/revc
REVC_RTL_PATCHES := $(REVB_RTL_PATCHES) eco/co3/rtl.patch
REVC_TB_PATCHES := $(REVB_TB_PATCHES) eco/co3/tb.patch
REVC_RTL_LIST = $(REVB_RTL_LIST)

$(REVB)/src/design_100.json: $(REVB)/src/design.json
	@$(call GRADE100_JSON,$<,$@)

$(REVC)/src/design_100.json: $(REVC)/src/design.json
	@$(call GRADE100_JSON,$<,$@)

$(REVC)/src/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD:rtl HEAD:tb HEAD:design.json; cat $(REVC_RTL_PATCHES) $(REVC_TB_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(REVC)/src/design.json: $(REVC)/src/inputs.sha
	@rm -rf $(REVC)/src/rtl $(REVC)/src/tb && git archive HEAD rtl tb | tar -x -C $(REVC)/src
	@for patch in $(REVC_RTL_PATCHES) $(REVC_TB_PATCHES); do \
		patch -d $(REVC)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = ["$(REVC)/src/" + f for f in sys.argv[1:]]; \
		d["bench"]["files"] = ["$(REVC)/src/" + f for f in d["bench"]["files"]]; \
		d["bench"]["data"] = d["bench"]["data"] + ["eco/co3/cases"]; \
		json.dump(d, open("$@", "w"), indent=2)' $(REVC_RTL_LIST)

# The patched RTL's content alone, so that a change of the bench leaves the layout as it is.
$(REVC)/src/rtl.sha: $(REVC)/src/design.json
	@cat $(addprefix $(REVC)/src/,$(REVC_RTL_LIST)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Synthesis of the changed RTL, which the sign-off command's equivalence check reads.
$(REVC)/synth/mitre_ffe.v: $(REVC)/src/rtl.sha tools/synth.tcl $(SDC)
	@mkdir -p $(REVC)/synth $(REVC)/logs
	@printf '%s\n' $(addprefix $(REVC)/src/,$(REVC_RTL_LIST)) > $(REVC)/synth/files.f
	SYNTH_FILE_LIST=$(REVC)/synth/files.f SYNTH_DIR=$(REVC)/synth CLK_PERIOD=$(SYNTH_PERIOD) $(SYNTH_RUN) > $(REVC)/logs/synth.log 2>&1 \
		|| { tail -20 $(REVC)/logs/synth.log; exit 1; }

# The Rev C bench on broken copies of the Rev C RTL, each of which it must fail: a quarter margin
# left at an eighth in one lane (each L0 lane and select_l12 in turn), and IDENT with bit 1 wrong.
.PHONY: revc_bench_bad
revc_bench_bad: $(REVC)/src/design.json
	tools/revc_bench_bad.sh $(REVC)/src/design.json $(REVC)/bench_bad

# The registers whose next state CO-3 changes, from Rev C's RTL against Rev B's netlist, compared with
# eco/co3/changed_registers.txt. With Rev B's own RTL as the reference nothing differs, so the
# comparison must fail, once on the whole design and once unit by unit.
.PHONY: co3_diff co3_diff_bad
co3_diff: $(REVC)/synth/mitre_ffe.v $(REVB)/synth/mitre_ffe.v
	tools/co3_diff.sh $(REVC)/synth/files.f $(REVB)/synth/mitre_ffe.v

co3_diff_bad: $(REVC)/synth/mitre_ffe.v $(REVB)/synth/mitre_ffe.v
	@mkdir -p $(REVC)/co3
	@status=0; for units in "" --units; do \
		log=$(REVC)/co3/diff_bad$${units:+_units}.log; \
		way=$${units:+unit by unit}; \
		tools/co3_diff.sh --rev-b-reference $$units $(REVC)/synth/files.f $(REVB)/synth/mitre_ffe.v > $$log 2>&1; \
		if [ $$? -eq 1 ] && grep -q '^CO3 DIFF FAIL: the found set differs' $$log; then \
			echo "co3_diff: fails with Rev B's own RTL, $${way:-whole design}"; \
		else tail -5 $$log; echo "co3_diff: did not fail with Rev B's own RTL, $${way:-whole design}"; status=1; fi; \
	done; exit $$status

# REV C LAYOUT
# CO-3 in metal alone on Rev B's routed database: the patches are synthesized onto the spare cells'
# types and wired into the nearest free spares; no cell is added, removed, moved or resized.
SPARE_CELLS := a21oi_2 o21ai_2 nand2_2 nor2_2 xor2_2 xnor2_2 inv_2 buf_2 buf_4
$(REVC)/co3/ffe_stored_margin.v: $(REVC)/src/rtl.sha tools/synth_block.tcl constraints/eco_co1_margin.sdc
	@mkdir -p $(REVC)/co3/margin $(REVC)/logs
	SYNTH_TOP=ffe_stored_margin SYNTH_DIR=$(REVC)/co3/margin SYNTH_FILES=$(REVC)/src/rtl/ffe_stored_margin.sv SYNTH_CELLS="$(SPARE_CELLS)" \
		SYNTH_SDC=constraints/eco_co1_margin.sdc $(SYNTH_BLOCK_RUN) > $(REVC)/logs/co3_margin_synth.log 2>&1 || { tail -20 $(REVC)/logs/co3_margin_synth.log; exit 1; }
	cp $(REVC)/co3/margin/ffe_stored_margin.v $@

$(REVC)/co3/eco_co3_ident.v: tools/synth_block.tcl eco/co3/eco_co3_ident.sv
	@mkdir -p $(REVC)/co3/ident $(REVC)/logs
	SYNTH_TOP=eco_co3_ident SYNTH_DIR=$(REVC)/co3/ident SYNTH_FILES=eco/co3/eco_co3_ident.sv SYNTH_CELLS="$(SPARE_CELLS)" \
		$(SYNTH_BLOCK_RUN) > $(REVC)/logs/co3_ident_synth.log 2>&1 || { tail -20 $(REVC)/logs/co3_ident_synth.log; exit 1; }
	cp $(REVC)/co3/ident/eco_co3_ident.v $@

# The registers whose next state differs, from Rev C's RTL against Rev B's netlist; the layout script
# re-drives exactly these.
$(REVC)/co3/changed_registers.txt: $(REVC)/synth/mitre_ffe.v $(REVB)/synth/mitre_ffe.v tools/co3_diff.sh eco/co3/changed_registers.txt
	@mkdir -p $(REVC)/co3 $(REVC)/logs
	DIFF_OUT=$(CURDIR)/$@ tools/co3_diff.sh $(REVC)/synth/files.f $(REVB)/synth/mitre_ffe.v > $(REVC)/logs/co3_diff.log 2>&1 \
		|| { tail -20 $(REVC)/logs/co3_diff.log; exit 1; }
	@tail -1 $(REVC)/logs/co3_diff.log

$(REVC)/co3/co3.odb: $(REVB)/co2/co2.odb $(REVB)/co1/ffe_stored_margin.v $(REVC)/co3/ffe_stored_margin.v $(REVC)/co3/eco_co3_ident.v \
		$(REVC)/co3/changed_registers.txt flow/eco_co3.tcl flow/eco.tcl flow/spares.tcl $(FLOW_COMMON)
	ECO_BUILD=$(CURDIR)/$(REVC)/co3 ECO_DB=$(REVB)/co2/co2.odb ECO_OLD_MARGIN_NETLIST=$(REVB)/co1/ffe_stored_margin.v \
		ECO_CHANGED=$(REVC)/co3/changed_registers.txt \
		ECO_MARGIN_NETLIST=$(REVC)/co3/ffe_stored_margin.v ECO_IDENT_NETLIST=$(REVC)/co3/eco_co3_ident.v \
		$(PNR_RUN) flow/eco_co3.tcl > $(REVC)/logs/co3.log 2>&1 || { tail -20 $(REVC)/logs/co3.log; exit 1; }
	@cat $(REVC)/co3/summary.rpt

# Final views of Rev C, and the masks that differ from Rev B's, layer by layer.
$(REVC)/final/mitre_ffe.gds: $(REVC)/co3/co3.odb flow/gds.py
	@mkdir -p $(REVC)/final
	cp $(REVC)/co3/mitre_ffe.def $(REVC)/co3/mitre_ffe.v $(REVC)/co3/spares.rpt $(REVC)/final/
	klayout -zz -r flow/gds.py -rd def=$(REVC)/final/mitre_ffe.def -rd gds=$@ -rd "lefs=$(CELL_LEFS)" \
		-rd "cells=$(CELL_GDS)" -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(REVC)/logs/gds.log 2>&1 \
		|| { tail -20 $(REVC)/logs/gds.log; exit 1; }
	@tail -1 $(REVC)/logs/gds.log

$(REVC)/final/masks.rpt: $(REVC)/final/mitre_ffe.gds $(REVB)/final/mitre_ffe.gds flow/mask_diff.py
	klayout -zz -r flow/mask_diff.py -rd before=$(REVB)/final/mitre_ffe.gds -rd after=$(REVC)/final/mitre_ffe.gds -rd report=$@ \
		> $(REVC)/logs/masks.log 2>&1 || { tail -5 $(REVC)/logs/masks.log; exit 1; }
	@tail -1 $(REVC)/logs/masks.log

# The layout with the spare modules marked, those in use in another colour.
$(REVC)/final/spares.png: $(REVC)/final/mitre_ffe.gds flow/spare_picture.py
	klayout -zz -r flow/spare_picture.py -rd gds=$< -rd spares=$(REVC)/final/spares.rpt -rd png=$@ > $(REVC)/logs/spare_picture.log 2>&1 \
		|| { tail -5 $(REVC)/logs/spare_picture.log; exit 1; }
	@tail -1 $(REVC)/logs/spare_picture.log

# The spare reports of the three revisions and of the derivative, as the documents hold them.
.PHONY: spare_reports
spare_reports: revc s
	@mkdir -p doc/spares
	@for rev in a b c; do \
		case $$rev in a) src=$(BUILD)/final/spares.rpt;; b) src=$(REVB)/co2/spares.rpt;; c) src=$(REVC)/final/spares.rpt;; esac; \
		{ echo "# Spare cells of Rev $$(echo $$rev | tr a-c A-C), written by write_spare_report (flow/spares.tcl) at the end of the revision's last layout"; \
		  echo "# stage and copied here by make spare_reports."; cat $$src; } > doc/spares/rev_$$rev.rpt || exit 1; \
	done
	@{ echo "# Spare cells of Mitre-FFE-S, written by write_spare_report (flow/spares.tcl) at the end of its route stage and"; \
	  echo "# copied here by make spare_reports."; cat $(S)/final/spares.rpt; } > doc/spares/s.rpt
	@wc -l doc/spares/*.rpt

.PHONY: revc revc_checks masks spare_picture
revc: $(REVC)/final/mitre_ffe.gds $(REVC)/synth/mitre_ffe.v
masks: $(REVC)/final/masks.rpt
spare_picture: $(REVC)/final/spares.png

# Rev C's hand-off views, written as Rev A's from CO-3's database.
REVC_HANDOFF := $(REVC)/handoff
.PHONY: views_revc views_check_revc
views_revc: revc
	@$(call VIEWS,$(REVC)/co3/co3.odb,$(REVC_HANDOFF),$(REVC)/logs)
	cp $(REVC)/final/mitre_ffe.gds $(REVC_HANDOFF)/
	@ls $(REVC_HANDOFF)

views_check_revc: views_revc
	@$(call VIEWS_CHECK,$(REVC)/co3/co3.odb,$(REVC_HANDOFF))

views_check_bad_revc: views_revc
	@$(call VIEWS_CHECK_BAD,$(REVC)/co3/co3.odb,$(REVC_HANDOFF),views_check_revc)

# The project's own checks on Rev C, as on Rev B.
revc_checks: revc
	@status=0; for corner in $(CORNERS); do for mode in $(MODES); do \
		CLOCK_DEF=$(REVC)/final/mitre_ffe.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_OUT=$(REVC)/clock_report \
			$(PNR_RUN) flow/clock_report.tcl > $(REVC)/logs/clock_$${corner}_$$mode.log 2>&1 || status=1; \
		grep '^CLOCK' $(REVC)/logs/clock_$${corner}_$$mode.log; \
	done; done; \
	CHECK_DEF=$(REVC)/final/mitre_ffe.def $(PNR_RUN) flow/check_floorplan.tcl > $(REVC)/logs/check_final.log 2>&1 || status=1; \
	grep -A40 '^CHECK' $(REVC)/logs/check_final.log; \
	$(MAKE) --no-print-directory shift_crossings SHIFT_DB=$(REVC)/co3/co3.odb SHIFT_LOGS=$(REVC)/logs || status=1; \
	DFT_WORK=$(REVC)/dft tools/scan_shift.sh $(REVC)/co3/co3.odb $(REVB)/co2/scan_chains.rpt || status=1; \
	DFT_WORK=$(REVC)/dft tools/reset_x.sh $(REVC)/synth/files.f $(REVC)/synth/mitre_ffe.v || status=1; \
	$(MAKE) --no-print-directory masks spare_picture || status=1; \
	exit $$status

REVC_SIGNOFF_OUT := build/signoff/revc
REVC_SIGNOFF_100_OUT := build/signoff/revc_100
signoff_c75: revc
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_revc.toml,-D revc=$(REVC) -D revb=$(REVB),$(REVC_SIGNOFF_OUT),$(REVC)/logs/signoff.log,$(SIGNOFF_FLAGS))

signoff_c100: revc $(REVC)/src/design_100.json
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_100_revc.toml,-D revc=$(REVC) -D revb=$(REVB),$(REVC_SIGNOFF_100_OUT),$(REVC)/logs/signoff_100.log,$(SIGNOFF_100_FLAGS))

# MITRE-FFE-S
# The compact derivative: Rev C's RTL (the released rtl/ with the patches of eco/co1, eco/co2 and
# eco/co3) synthesized as the released 10 ns layouts are and laid out anew on the slot's outline, by
# the flow's stages under VARIANT=s in a build folder of its own. Its bench is Rev C's.
S ?= build/s
S_RTL_FILES = $(addprefix $(REVC)/src/,$(REVC_RTL_LIST))
# S_VARIANT may name a trial variant of s (flow/settings_s_NAME.tcl), built in a folder S of its own.
S_VARIANT ?= s
S_MAKE = $(MAKE) --no-print-directory BUILD=$(S) BUILD_DIR=$(CURDIR)/$(S) VARIANT=$(S_VARIANT) RTL_FILES="$(S_RTL_FILES)" \
	DFT_WORK=$(S)/dft
.PHONY: s s_place s_global_route s_trial
# Through placement with the floorplan check, and through global routing: the points at which an
# arrangement is judged.
s_place: $(REVC)/src/rtl.sha
	@$(S_MAKE) place picture

s_global_route: s_place
	@$(S_MAKE) $(S)/global_route/global_route.odb

# A trial's figures at global route (flow/trial_report.tcl) and its congestion map.
s_trial: s_global_route
	@$(S_MAKE) trial_report

# The whole layout: routing, GDS, the final report and picture.
s: $(REVC)/src/rtl.sha
	@$(S_MAKE) gds final_report $(S)/final/layout.png

# The clock report of the derivative, with the bars of its clock tree: skew at most 0.60 ns and
# insertion at most 3.0 ns.
S_CLOCK_LIMITS := CLOCK_LIMITS="CLOCK_SKEW_LIMIT=0.60 CLOCK_INSERTION_LIMIT=3.0"
.PHONY: s_clock_report s_clock_branches
s_clock_report:
	@$(S_MAKE) clock_report $(S_CLOCK_LIMITS)

s_clock_branches:
	@$(S_MAKE) clock_branches

# CLOCK TREE TRIALS
# Two layouts that are not released, each the derivative with one deliberate change, on which the
# clock report is read at every corner and mode against a skew bar of 0.63 ns: Rev B's function
# (another netlist) and the spare grid moved by half a pitch (another placement).
S_REVB ?= build/s_revb
S_SHIFT ?= build/s_shift
S_TRIAL_LIMITS := CLOCK_LIMITS="CLOCK_SKEW_LIMIT=0.63"
.PHONY: s_trials s_trials_run s_trial_revb s_trial_shift
s_trials:
	@status=0; \
	$(MAKE) --no-print-directory s_trial_revb || status=1; \
	$(MAKE) --no-print-directory s_trial_shift || status=1; \
	exit $$status

# The trials as a job of the release, with their verdict in build/s_trials.log.
s_trials_run:
	@{ $(MAKE) --no-print-directory s_trials && echo "S TRIALS PASS" || echo "S TRIALS FAIL"; } > build/s_trials.log 2>&1; \
		grep -E '^(s_trial|CLOCK ss_100C_1v60 func clk|S TRIALS)' build/s_trials.log; true

s_trial_revb: $(REVB)/src/rtl.sha
	@echo "s_trial_revb: Rev B's function on the derivative's outline"
	@$(MAKE) --no-print-directory S=$(S_REVB) S_RTL_FILES="$(addprefix $(REVB)/src/,$(REVB_RTL_LIST))" s
	@$(MAKE) --no-print-directory S=$(S_REVB) S_RTL_FILES="$(addprefix $(REVB)/src/,$(REVB_RTL_LIST))" s_clock_report \
		S_CLOCK_LIMITS='$(S_TRIAL_LIMITS)'

s_trial_shift: $(REVC)/src/rtl.sha
	@echo "s_trial_shift: the derivative with its spare grid moved by half a pitch"
	@$(MAKE) --no-print-directory S=$(S_SHIFT) S_VARIANT=s_shift s
	@$(MAKE) --no-print-directory S=$(S_SHIFT) S_VARIANT=s_shift s_clock_report S_CLOCK_LIMITS='$(S_TRIAL_LIMITS)'

# The pictures of the physical notes: the routed layout at 4 um a pixel and the congestion map at
# global route. Run 1a's pictures (doc/s/trial1_*.png) came from a trial build that this commit does
# not make.
.PHONY: s_pictures
s_pictures: s_trial s
	@mkdir -p doc/s
	BUILD_DIR=$(CURDIR)/$(S) PICTURE_DEF=$(S)/final/mitre_ffe.def PICTURE_PNG=$(CURDIR)/doc/s/layout.png PICTURE_RESOLUTION=4.0 \
		$(PICTURE_RUN) flow/picture.tcl > $(S)/logs/doc_picture.log 2>&1 || { tail -20 $(S)/logs/doc_picture.log; exit 1; }
	cp $(S)/trial/congestion.png doc/s/congestion.png

# The derivative's own checks: the clock report at every corner and mode with the clock tree's bars,
# the branch report of the tree at ss, the placement check with the
# die's sides, core aspect, pin edges and band density, the check's bad case, equivalence of the placed
# netlist, scan shift through every chain, the four-state reset check, the worst paths, the supply feed
# points against the committed sources file, and the hand-off views with their checks and bad case.
.PHONY: s_checks s_checks_run s_check_bad s_sources s_sources_check s_integration_report signoff_s signoff_s_run
# The _run targets take the layout as built, so that the release can run them side by side.
s_checks: s
	@$(MAKE) --no-print-directory s_checks_run

s_checks_run:
	@status=0; \
	$(MAKE) --no-print-directory s_clock_report || status=1; \
	$(MAKE) --no-print-directory s_clock_branches || status=1; \
	$(S_MAKE) check_final || status=1; \
	$(S_MAKE) shift_crossings || status=1; \
	$(MAKE) --no-print-directory s_check_bad || status=1; \
	$(S_MAKE) dft || status=1; \
	$(S_MAKE) worst_paths || status=1; \
	$(MAKE) --no-print-directory s_sources_check || status=1; \
	$(S_MAKE) views_check views_check_bad || status=1; \
	exit $$status

# The derivative's floorplan check on Rev C's final layout, whose die and core are the released ones:
# it must fail on the die's width and area.
s_check_bad: $(REVC)/final/mitre_ffe.def
	@mkdir -p $(S)/logs; CHECK_DEF=$(REVC)/final/mitre_ffe.def BUILD_DIR=$(CURDIR)/$(S) VARIANT=s \
		$(PNR_RUN) flow/check_floorplan.tcl > $(S)/logs/check_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'die width 3017.14 um over 2620.0 um' $(S)/logs/check_bad.log \
		&& grep -q 'die area [0-9]* um2 over 4290000.0 um2' $(S)/logs/check_bad.log \
		&& echo "s_check_bad: the derivative's check fails on Rev C's outline" \
		|| { tail -12 $(S)/logs/check_bad.log; echo "s_check_bad: the derivative's check did not fail on Rev C's outline"; exit 1; }

# The supply feed points of sign-off, written from the derivative's routed DEF. s_sources writes the
# committed file; s_sources_check fails where the committed file differs from the layout's.
s_sources: s
	python3 scripts/power_sources.py $(S)/final/mitre_ffe.def signoff/mitre_ffe_s.sources.toml

s_sources_check:
	@python3 scripts/power_sources.py $(S)/final/mitre_ffe.def $(S)/final/sources.toml > /dev/null && \
		cmp -s $(S)/final/sources.toml signoff/mitre_ffe_s.sources.toml \
		&& echo "s_sources_check: signoff/mitre_ffe_s.sources.toml is the layout's" \
		|| { echo "s_sources_check: signoff/mitre_ffe_s.sources.toml differs from the layout's; run make s_sources"; exit 1; }

S_SIGNOFF_OUT := build/signoff/s
S_SIGNOFF_FLAGS := $(SIGNOFF_FLAGS)
signoff_s: s
	@$(MAKE) --no-print-directory signoff_s_run

signoff_s_run: $(REVC)/src/design_100.json
	@$(call SIGNOFF_RUN,signoff/mitre_ffe_s.toml,-D s=$(S) -D revc=$(REVC),$(S_SIGNOFF_OUT),$(S)/logs/signoff.log,$(S_SIGNOFF_FLAGS))

# The integration figures of the derivative, with the rail currents of its own sign-off run.
s_integration_report: s
	@$(S_MAKE) integration_report INTEGRATION_SIGNOFF=$(S_SIGNOFF_OUT)

# MUTANT PROOFS
# The proofs that four surviving mutants of the sign-off draw change no behaviour, and the broken
# copies on which each proof must fail.
.PHONY: proofs proofs_bad
proofs:
	formal/run.sh

proofs_bad:
	formal/run.sh bad

# TWO-LANE TRIAL
# The sizing trial: the design at LANES=2, synthesized and placed in a build folder of its own, its
# schedule model and the testbench runs. The block as delivered keeps four lanes.
TWO_LANES := build/two_lanes
.PHONY: two_lanes two_lanes_bad
two_lanes:
	$(MAKE) --no-print-directory place BUILD=$(TWO_LANES)/flow BUILD_DIR=$(CURDIR)/$(TWO_LANES)/flow LANES=2
	@printf 'TWO LANES cells synthesized %s, placed %s\n' \
		"$$(awk '$$3 == "cells" {print $$1; exit}' $(TWO_LANES)/flow/synth/cells.rpt)" \
		"$$(awk '$$1 == "cells" {print $$2}' $(TWO_LANES)/flow/report/summary.rpt)"
	@python3 model/ffe_schedule.py --lanes 2 --no-search > $(TWO_LANES)/schedule.txt || true
	@grep -E '^stack_frames|stack_cycles' $(TWO_LANES)/schedule.txt
	@tail -1 $(TWO_LANES)/schedule.txt | grep -q -E '^SCHEDULE (MEETS|MISSES) LIMITS$$' \
		|| { echo "TWO LANES FAIL: the schedule model did not finish"; exit 1; }
	tools/two_lanes.sh

# The bench runs on a copy whose right-edge pairs lose their delay, where the bound's assertion must fail.
two_lanes_bad:
	@tools/two_lanes.sh --drop-pair-delay > $(TWO_LANES)/two_lanes_bad.log 2>&1; \
		[ $$? -eq 1 ] && grep -q 'immediate assertion failed' $(TWO_LANES)/bench/drop_pair_delay/run_*.log \
		&& echo "two_lanes: fails without the pair delay" || { echo "two_lanes: did not fail without the pair delay"; exit 1; }

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(addprefix $(BUILD)/,$(PLACE_STAGES) $(ROUTE_STAGES) cts_tree clock_report handoff) $(BUILD)/report $(BUILD)/logs

FORCE:
include tools/dft.mk

# LANDING CHECKS
# What every landing runs: the models, the bench, coverage and mutants under sign-off, the flow
# through placement with its checks, equivalence, scan shift, the four-state reset check, early
# sign-off, the two-lane trial, the testbenches and coverage of Rev B and Rev C on their patched
# copies and of the 100 MHz grade, and the derivative Mitre-FFE-S through placement with its own
# floorplan check.
.PHONY: ci
ci:
	python3 model/test_model.py
	python3 model/ffe_schedule.py
	$(SIGNOFF) run signoff/mitre_ffe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
	$(MAKE) THREADS=8 place
	$(MAKE) THREADS=4 equiv scan_shift reset_x
	$(MAKE) early
	$(MAKE) THREADS=8 two_lanes
	$(MAKE) two_lanes_bad
	$(MAKE) $(REVB)/src/design.json
	$(SIGNOFF) run signoff/mitre_ffe_revb.toml -D revb=$(REVB) --only design,bench,coverage --out build/signoff/ci_revb -j 8
	$(MAKE) $(REVC)/src/design.json
	$(SIGNOFF) run signoff/mitre_ffe_revc.toml -D revc=$(REVC) -D revb=$(REVB) --only design,bench,coverage --out build/signoff/ci_revc -j 8
	$(MAKE) grade100 $(REVB)/src/design_100.json $(REVC)/src/design_100.json
	$(SIGNOFF) run signoff/mitre_ffe_100.toml --only design,bench,coverage --out build/signoff/ci_100 -j 8
	$(SIGNOFF) run signoff/mitre_ffe_100_revb.toml -D revb=$(REVB) --only design,bench,coverage --out build/signoff/ci_100_revb -j 8
	$(SIGNOFF) run signoff/mitre_ffe_100_revc.toml -D revc=$(REVC) -D revb=$(REVB) --only design,bench,coverage --out build/signoff/ci_100_revc -j 8
	$(MAKE) THREADS=8 s_place
