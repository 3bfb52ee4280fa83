# =============================================================================
# Makefile : build of the chevrotain hard macro
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

DESIGN   := chevrotain
BUILD    ?= build
OUTLINE  ?= frozen
THREADS  := 8
export BUILD OUTLINE
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL      := $(sort $(wildcard rtl/*.sv))
LIBRARY  := flow/lib.tcl flow/settings.tcl
SDC      := constraints/func.sdc constraints/shift.sdc

# =============================================================================
# Stage inputs
# =============================================================================

# A stage runs again when the content of one of its inputs changes: each
# stage's inputs.sha256 is rewritten only when their hashes differ.
synth_inputs     := $(RTL) flow/synth.tcl flow/settings.tcl flow/chevrotain_clock_gate.v
floorplan_inputs := $(BUILD)/synth/$(DESIGN).v $(BUILD)/setup/outline.txt flow/floorplan.tcl $(LIBRARY) $(SDC)
macros_inputs    := $(BUILD)/floorplan/floorplan.odb flow/macros.tcl $(LIBRARY)
pins_inputs      := $(BUILD)/macros/macros.odb flow/pins.tcl flow/pin_order.tcl pins/$(DESIGN).pins $(LIBRARY)
scan_inputs      := $(BUILD)/pins/pins.odb flow/scan.tcl $(LIBRARY) $(SDC)
pdn_inputs       := $(BUILD)/scan/scan.odb flow/pdn.tcl $(LIBRARY)
place_inputs     := $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_enable.tcl flow/scan_stitch.tcl $(LIBRARY) $(SDC)
cts_inputs       := $(BUILD)/place/place.odb flow/cts.tcl flow/scan_enable.tcl $(LIBRARY) $(SDC)
grt_inputs       := $(BUILD)/cts/cts.odb flow/grt.tcl flow/diodes.tcl $(LIBRARY) $(SDC)
route_inputs     := $(BUILD)/grt/grt.odb flow/route.tcl flow/antennas.tcl $(LIBRARY) $(SDC)
eco_inputs       := $(BUILD)/route/route.odb flow/extract.tcl flow/eco.tcl flow/diodes.tcl flow/antennas.tcl flow/clock_repair.tcl flow/budgets.tcl flow/parasitics.tcl $(LIBRARY) $(SDC)
final_inputs     := $(BUILD)/eco/eco.odb flow/final.tcl flow/budgets.tcl flow/parasitics.tcl $(LIBRARY) $(SDC)

STAGES := floorplan macros pins scan pdn place cts grt route eco final

.PHONY: ci all setup synth floorplan place cts route gds ci-flow check-floorplan check-selftest signoff clean FORCE
all: gds

$(BUILD)/%/inputs.sha256: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# =============================================================================
# Setup
# =============================================================================

setup: $(BUILD)/setup/tools.txt $(BUILD)/setup/outline.txt

# The outline's source (frozen or synthesis) is an input of the floorplan.
$(BUILD)/setup/outline.txt: FORCE
	@mkdir -p $(@D)
	@echo $(OUTLINE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/setup/tools.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$$FLOW_HOME" && test -d "$$FLOW_HOME/platforms/ihp-sg13g2"
	@test -n "$$PDK_ROOT" && test -d "$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
	@{ yosys -V; openroad -version; klayout -v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Synthesis
# =============================================================================

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256 | setup
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth/stat_no_buffers.rpt | grep -E "cells|Chip area" | head -4

# =============================================================================
# Physical stages
# =============================================================================

define stage
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	$(OPENROAD) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl
endef
$(foreach stage_name,$(filter-out eco,$(STAGES)),$(eval $(call stage,$(stage_name))))

# The repair after routing reads parasitics extracted in a session of its
# own. A second round repairs what the first round's routing moved: on run
# r08 a rerouted SRAM output came to 70 fF.
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	$(OPENROAD) -log $(BUILD)/eco/extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/eco/eco.log flow/eco.tcl
	ECO_FROM=eco $(OPENROAD) -log $(BUILD)/eco/extract_2.log flow/extract.tcl
	ECO_FROM=eco $(OPENROAD) -log $(BUILD)/eco/eco_2.log flow/eco.tcl

# The final stage writes its netlist and parasitics beside its database, so
# that a build from an empty folder can start from 'make views' as well as
# from 'make signoff'.
$(addprefix $(BUILD)/final/,$(DESIGN).v $(DESIGN).slow.spef $(DESIGN).fast.spef): $(BUILD)/final/final.odb ;

floorplan: $(BUILD)/pdn/pdn.odb
place:     $(BUILD)/place/place.odb
cts:       $(BUILD)/cts/cts.odb
route:     $(BUILD)/route/route.odb
eco:       $(BUILD)/eco/eco.odb
gds:       $(BUILD)/final/$(DESIGN).gds

# =============================================================================
# Stream out
# =============================================================================

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The layer technology names its LEFs relative to the DEF's folder. Both
# rules serve the base's final stage and that of change 2.
%/final/klayout.lyt: %/final/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef) \
	  --reference-dir $*/final --map-files $(PLATFORM)/sg13g2.map

# The SRAM libraries hold empty bit-cell placeholders, which may stay empty.
%/final/$(DESIGN).gds: %/final/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$*/final/$(DESIGN).def \
	  -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/final/stream.log 2>&1

# Layout picture of a stage, for the run records
$(BUILD)/%.png: $(BUILD)/%.odb
	STAGE=$(notdir $*) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl
	convert $@ -resize 50% -colors 64 $@

# =============================================================================
# Hand-off views
# =============================================================================

# The views are made from the files of the final stage, which make gds
# builds. Their rules hash those files instead of naming them, so that a
# view never starts the flow.
VIEWS         := $(BUILD)/views
VIEW_MODES    := func shift capture
VIEW_OPENROAD := openroad -no_init -no_splash -exit -threads 4
FINAL_FILES   := $(addprefix $(BUILD)/final/,final.odb $(DESIGN).slow.spef $(DESIGN).fast.spef $(DESIGN).gds)
LIBERTY_VIEWS := $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib
SDC_VIEWS     := $(addprefix $(VIEWS)/$(DESIGN).,func.sdc shift.sdc capture.sdc)
SMALL_VIEWS   := $(VIEWS)/$(DESIGN).lef $(LIBERTY_VIEWS) $(SDC_VIEWS) $(VIEWS)/$(DESIGN).scan.json
LARGE_VIEWS   := $(addprefix $(VIEWS)/$(DESIGN),.gds .v .slow.spef .fast.spef)
ARRIVALS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS)/arrival.$(mode).$(corner).txt))

.PHONY: views view-files base-views views-commit views-check views-selftest
.SECONDARY: $(ARRIVALS)

# The hand-off views are those of change 2's final database. view-files
# builds the views of the final stage in $(BUILD), and base-views those of
# the base design.
views: eco2
	$(ECO2_MAKE) view-files

base-views: gds
	$(MAKE) view-files

view-files: $(SMALL_VIEWS) $(VIEWS)/SHA256SUMS $(VIEWS)/ports.rpt

$(VIEWS)/final.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do test -f $$file || { echo "views: no $$file, make gds builds it"; exit 1; }; done
	@sha256sum $(FINAL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final files changed"; fi

# As for the stages, a view is made again when the content of one of its
# inputs changes: the final files that it reads (view_final_NAME, by their
# lines of final.sha256) and the scripts, constraints and views that it
# reads (view_files_NAME). Each NAME.sha256 is rewritten only when these
# hashes differ.
VIEW_LIBRARY := flow/views_lib.tcl flow/settings.tcl

view_final_abstract := final.odb
view_files_abstract := flow/views_abstract.tcl $(VIEW_LIBRARY)
view_final_netlist  := final.odb
view_files_netlist  := flow/views_netlist.tcl flow/scan_stitch.tcl $(VIEW_LIBRARY) $(SDC) constraints/capture.sdc

define corner_inputs
view_final_liberty.$(1) := final.odb $(DESIGN).$(1).spef
view_files_liberty.$(1) := flow/views_liberty.tcl $(VIEW_LIBRARY) constraints/func.sdc
view_final_arrival.func.$(1)    := final.odb $(DESIGN).$(1).spef
view_files_arrival.func.$(1)    := flow/views_arrival.tcl $(VIEW_LIBRARY) constraints/func.sdc
view_final_arrival.shift.$(1)   := final.odb $(DESIGN).$(1).spef
view_files_arrival.shift.$(1)   := flow/views_arrival.tcl $(VIEW_LIBRARY) constraints/shift.sdc
view_final_arrival.capture.$(1) := final.odb $(DESIGN).$(1).spef
view_files_arrival.capture.$(1) := flow/views_arrival.tcl $(VIEW_LIBRARY) constraints/capture.sdc
endef
$(foreach corner,slow fast,$(eval $(call corner_inputs,$(corner))))

view_files_sdc.func    := flow/views_sdc.tcl constraints/func.sdc $(VIEWS)/arrival.func.slow.txt $(VIEWS)/arrival.func.fast.txt
view_files_sdc.shift   := flow/views_sdc.tcl constraints/shift.sdc $(VIEWS)/arrival.shift.slow.txt $(VIEWS)/arrival.shift.fast.txt
view_files_sdc.capture := flow/views_sdc.tcl constraints/capture.sdc $(VIEWS)/arrival.capture.slow.txt \
                          $(VIEWS)/arrival.capture.fast.txt
view_files_ports       := $(VIEWS)/$(DESIGN).lef $(LIBERTY_VIEWS) $(VIEWS)/$(DESIGN).v $(RTL) pins/$(DESIGN).pins \
                          scripts/views_ports/run.sh scripts/views_ports/check.tcl scripts/views_ports/parse.tcl

VIEW_HASHES := $(addprefix $(VIEWS)/inputs/,$(addsuffix .sha256,abstract netlist liberty.slow liberty.fast \
                 $(foreach mode,$(VIEW_MODES),arrival.$(mode).slow arrival.$(mode).fast sdc.$(mode)) ports))
.SECONDARY: $(VIEW_HASHES)

$(VIEWS)/inputs/%.sha256: $(VIEWS)/final.sha256 $$(view_files_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(view_final_$*); do grep -F "  $(BUILD)/final/$$file" $(VIEWS)/final.sha256; done; \
	   sha256sum $(view_files_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $* inputs changed"; fi

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs/abstract.sha256
	$(VIEW_OPENROAD) -log $(VIEWS)/abstract.log flow/views_abstract.tcl

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).scan.json &: $(VIEWS)/inputs/netlist.sha256
	$(VIEW_OPENROAD) -log $(VIEWS)/netlist.log flow/views_netlist.tcl

# One session a corner, with only that corner's Liberty and parasitics
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs/liberty.$$(firstword $$(subst _, ,$$*)).sha256
	VIEW_CORNER=$(firstword $(subst _, ,$*)) $(VIEW_OPENROAD) -log $(VIEWS)/liberty.$*.log flow/views_liberty.tcl

$(VIEWS)/arrival.%.txt: $(VIEWS)/inputs/arrival.%.sha256
	VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_CORNER=$(word 2,$(subst ., ,$*)) \
	  $(VIEW_OPENROAD) -log $(VIEWS)/arrival.$*.log flow/views_arrival.tcl

$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/inputs/sdc.%.sha256
	tclsh flow/views_sdc.tcl $*

$(VIEWS)/$(DESIGN).%.spef: $(VIEWS)/final.sha256
	cp $(BUILD)/final/$(DESIGN).$*.spef $@

$(VIEWS)/$(DESIGN).gds: $(VIEWS)/final.sha256
	cp $(BUILD)/final/$(DESIGN).gds $@

$(VIEWS)/SHA256SUMS: $(LARGE_VIEWS)
	cd $(VIEWS) && sha256sum $(notdir $(LARGE_VIEWS)) > $(@F)

# Ports of the views against the RTL and the pin-order file
$(VIEWS)/ports.rpt: $(VIEWS)/inputs/ports.sha256
	scripts/views_ports/run.sh $(BUILD) | tee $@

# The views that are committed, in views/
views-commit: views
	@mkdir -p views
	cp $(subst $(VIEWS)/,$(ECO2)/views/,$(SMALL_VIEWS)) views/

# Port slacks of the Liberty models against the flat timing of the block
views-check: views
	scripts/views_timing/run.sh $(ECO2)

views-selftest: views
	scripts/views_ports/run.sh --selftest $(ECO2)
	scripts/views_timing/run.sh --selftest $(ECO2)

# =============================================================================
# Changes 1 and 2
# =============================================================================

# Change 1 refuses waveform writes while the table is in use and stops the
# error counters at 0xFFFF. Change 2 closes the bursts of a stopped carrier.
# The base design of release 1.1 is left as it is: the patches in eco/eco1
# and eco/eco2 are applied in order to a copy of its sources, and the copy
# is laid out by the base's flow in a build folder of its own
# (specification, section 6).
ECO1_PATCHES := $(addprefix eco/eco1/,specification.patch rtl.patch model.patch bench.patch)
ECO2         := $(BUILD)/eco2
ECO2_PATCHES := $(ECO1_PATCHES) $(addprefix eco/eco2/,specification.patch rtl.patch model.patch bench.patch)
ECO2_SOURCES := rtl flow constraints doc model tb tests pins design.json
ECO2_MAKE    := $(MAKE) --no-print-directory BUILD=$(ECO2)

.PHONY: eco2 eco2-source eco2-cases check-eco1-counters check-eco1-status
eco2-source: $(ECO2)/design.json

eco2/tree_inputs := $(ECO2_PATCHES) $(sort $(shell find $(ECO2_SOURCES) -type f -not -name '*.pyc'))

$(ECO2)/source/design.json: $(ECO2)/tree/inputs.sha256
	rm -rf $(ECO2)/source.new
	mkdir -p $(ECO2)/source.new
	cp -r $(ECO2_SOURCES) $(ECO2)/source.new/
	for patch in $(ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO2)/source.new < $$patch; done
	rm -rf $(ECO2)/source
	mv $(ECO2)/source.new $(ECO2)/source

# The sign-off reads the patched sources from the project's root.
$(ECO2)/design.json: $(ECO2)/source/design.json
	python3 eco/design_json.py $< $(ECO2)/source > $@

# The base's stages, run in the patched copy. Each stage hashes its inputs
# as in the base build, so an unchanged stage is not run again.
eco2: $(ECO2)/design.json
	cd $(ECO2)/source && $(MAKE) --no-print-directory -f $(CURDIR)/Makefile BUILD=$(abspath $(ECO2)) gds

# Layout picture of change 2. It is drawn from the patched copy, where the
# final database's stage inputs are those of change 2.
.PHONY: eco2-image
eco2-image: $(ECO2)/design.json
	cd $(ECO2)/source && $(MAKE) --no-print-directory -f $(CURDIR)/Makefile BUILD=$(abspath $(ECO2)) \
	  $(abspath $(ECO2))/final/final.png

# The bench cases of changes 1 and 2, from the patched model
eco2-cases: $(ECO2)/source/design.json
	cd $(ECO2)/source && python3 model/generate_cases.py
	rm -rf tests/cases/eco1/*/ tests/cases/eco2/*/
	cp -r $(ECO2)/source/tests/cases/eco1/*/ tests/cases/eco1/
	cp -r $(ECO2)/source/tests/cases/eco2/*/ tests/cases/eco2/

# Unit bench of the counters of change 1 on the patched RTL, after its
# self-test on the base's RTL, where the counters wrap
check-eco1-counters: $(ECO2)/source/design.json
	cd $(ECO2)/source && bash tests/counters/run.sh --selftest --rtl $(CURDIR)/rtl $(abspath $(ECO2))/counters_selftest
	cd $(ECO2)/source && bash tests/counters/run.sh $(abspath $(ECO2))/counters

# The bench's checks of STATUS bit 2 on a copy of the patched RTL whose bit 2
# is late, early or blind to one entry
check-eco1-status: $(ECO2)/source/design.json
	cd $(ECO2)/source && bash tests/status_selftest.sh $(abspath $(ECO2))/status_selftest

# =============================================================================
# Checks
# =============================================================================

# The landing checks: the bench with its coverage and mutants, on the base
# and on the patched sources of change 2, then the flow through placement
# with its own checks.
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) $(ECO2)/design.json
	signoff run signoff/$(DESIGN)_eco2.toml --only design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) check-eco1-counters
	$(MAKE) check-eco1-status
	FOUR_STATE_DESIGN=$(ECO2)/design.json FOUR_STATE_OUT=$(ECO2)/four_state scripts/four_state/run.sh
	tests/measurement_targets_selftest.sh
	scripts/four_state/run.sh --selftest
	scripts/four_state/run.sh
	$(MAKE) check-context
	$(MAKE) check-mer-power
	scripts/antenna_strict/run.sh --selftest $(BUILD)/antenna_selftest
	$(MAKE) ci-flow

# CI runs the flow through placement, the flow's own checks and the early
# sign-off run on the placed database.
ci-flow: $(BUILD)/place/place.odb check-selftest
	MODE=func $(OPENROAD) -log $(BUILD)/place/ci_func.log flow/ci_constraints.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/place/ci_shift.log flow/ci_constraints.tcl
	MODE=capture $(OPENROAD) -log $(BUILD)/place/ci_capture.log flow/ci_constraints.tcl
	$(OPENROAD) -log $(BUILD)/place/check_floorplan.log scripts/check_floorplan.tcl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/place.odb

check-floorplan: $(BUILD)/place/place.odb
	$(OPENROAD) -log $(BUILD)/place/check_floorplan.log scripts/check_floorplan.tcl

check-selftest: $(BUILD)/place/place.odb
	tests/check_floorplan_selftest.sh
	tests/ci_constraints_selftest.sh

# Measurements read the database that they are given and never start a
# stage: each fails plainly where its database or parasitics are missing.
# On run r13 a measurement asked for the final database while the repair
# stage ran, and make started a second repair stage on the same folder.
measured_files = test -f $(1) && test -f $(2) || { echo "$(3): no $(1) or $(2); make gds builds them" >&2; exit 1; }

# Clock latency of the final database by tree stage, after its self-test
.PHONY: clock-latency
clock-latency:
	@$(call measured_files,$(BUILD)/final/final.odb,$(BUILD)/final/$(DESIGN).slow.spef,clock-latency)
	tests/clock_latency_selftest.sh
	LATENCY_DB=$(BUILD)/final/final.odb LATENCY_SPEF=$(BUILD)/final/$(DESIGN).slow.spef \
	  openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/final/clock_latency.log scripts/clock_latency.tcl

# Clock release goals of a routed database, after the self-tests of the
# report and of its bounds. The bounds are CLOCK_MEAN_MAX_NS,
# CLOCK_SPREAD_MAX_NS and CLOCK_OFFSET_MAX_NS, and the logs go to CHECK_LOGS.
CHECK_DB   ?= $(BUILD)/final/final.odb
CHECK_SPEF ?= $(BUILD)/final/$(DESIGN).slow.spef
CHECK_LOGS ?= $(patsubst %/,%,$(dir $(CHECK_DB)))
.PHONY: check-clocks
check-clocks:
	@$(call measured_files,$(CHECK_DB),$(CHECK_SPEF),check-clocks)
	@mkdir -p $(CHECK_LOGS)
	LATENCY_DB=$(CHECK_DB) LATENCY_SPEF=$(CHECK_SPEF) LATENCY_LOG=$(CHECK_LOGS)/clock_latency_selftest.log \
	  tests/clock_latency_selftest.sh
	LATENCY_DB=$(CHECK_DB) LATENCY_SPEF=$(CHECK_SPEF) LATENCY_LOGS=$(CHECK_LOGS) tests/clock_bounds_selftest.sh
	LATENCY_DB=$(CHECK_DB) LATENCY_SPEF=$(CHECK_SPEF) \
	  openroad -no_init -no_splash -exit -threads 4 -log $(CHECK_LOGS)/check_clocks.log scripts/clock_latency.tcl

# Clock pin slew and derate of the final database by clock cell, after its
# self-test
.PHONY: clock-cell-slew
clock-cell-slew:
	@$(call measured_files,$(BUILD)/final/final.odb,$(BUILD)/final/$(DESIGN).slow.spef,clock-cell-slew)
	CLOCK_SLEW_DB=$(BUILD)/final/final.odb tests/clock_cell_slew_selftest.sh
	CLOCK_SLEW_DB=$(BUILD)/final/final.odb CLOCK_SLEW_SPEF=$(BUILD)/final/$(DESIGN).slow.spef \
	  openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/final/clock_cell_slew.log scripts/clock_cell_slew.tcl

# Scan enable settle time on the final database, after its self-test. The
# tester holds scan_en for SCAN_ENABLE_HOLD_NS before a capture edge.
SCAN_ENABLE_HOLD_NS ?= 10
.PHONY: scan-enable
scan-enable:
	@$(call measured_files,$(BUILD)/final/final.odb,$(BUILD)/final/$(DESIGN).slow.spef,scan-enable)
	SCAN_ENABLE_DB=$(BUILD)/final/final.odb tests/scan_enable_selftest.sh
	SCAN_ENABLE_DB=$(BUILD)/final/final.odb SCAN_ENABLE_HOLD_NS=$(SCAN_ENABLE_HOLD_NS) \
	  openroad -no_init -no_splash -exit -threads 4 -log $(BUILD)/final/scan_enable.log scripts/scan_enable_settle.tcl

# Antenna ratios of the final GDS with a diode counted from the layer that
# joins it (scripts/antenna_strict/run.sh), after the check's self-test
.PHONY: check-antenna
check-antenna:
	@$(call measured_files,$(BUILD)/final/final.odb,$(BUILD)/final/$(DESIGN).gds,check-antenna)
	scripts/antenna_strict/run.sh --selftest $(BUILD)/final/antenna_selftest
	scripts/antenna_strict/run.sh $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/antenna $(BUILD)/final/final.odb

# Unit bench of the MER unit's power sums, after its self-test
.PHONY: check-mer-power
check-mer-power:
	tests/mer_power/run.sh --selftest $(BUILD)/mer_power
	tests/mer_power/run.sh $(BUILD)/mer_power

# Unit bench of the context register file, after its self-test
.PHONY: check-context
check-context:
	tests/context/run.sh --selftest $(BUILD)/context
	tests/context/run.sh $(BUILD)/context

# The sign-off command on the base design and on change 2, and the project's
# own checks of what it leaves out, on both final databases and GDS files.
# The two layouts are built side by side, and so are the two sign-off runs
# and the two antenna checks while the other own checks run. Every check
# runs even when an earlier one fails; the target then fails. The views are
# built first, since the sign-off of change 2 compares the committed views
# with them. Each capture simulation reads the scan description of its own
# database, since the committed one is change 2's. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from a clean run.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := $(BUILD)/signoff
signoff:
	$(MAKE) -j2 gds eco2
	$(MAKE) views
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(DESIGN) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT)/$(DESIGN).log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_eco2.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(DESIGN)_eco2 $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT)/$(DESIGN)_eco2.log 2>&1 & change=$$!; \
	$(MAKE) check-antenna > $(SIGNOFF_OUT)/antenna.log 2>&1 & base_antenna=$$!; \
	$(ECO2_MAKE) check-antenna > $(SIGNOFF_OUT)/antenna_eco2.log 2>&1 & change_antenna=$$!; \
	tests/check_floorplan_selftest.sh || status=1; \
	for folder in $(BUILD) $(ECO2); do \
	  CHECK_DB=$$folder/final/final.odb $(OPENROAD) -log $$folder/final/check_floorplan.log \
	    scripts/check_floorplan.tcl || status=1; \
	done; \
	scripts/four_state/run.sh --selftest || status=1; \
	scripts/four_state/run.sh || status=1; \
	FOUR_STATE_DESIGN=$(ECO2)/design.json FOUR_STATE_OUT=$(ECO2)/four_state scripts/four_state/run.sh || status=1; \
	$(MAKE) check-context || status=1; \
	$(MAKE) check-mer-power || status=1; \
	$(MAKE) check-eco1-counters || status=1; \
	$(MAKE) check-eco1-status || status=1; \
	scripts/scan_shift/run.sh --selftest $(BUILD) || status=1; \
	scripts/scan_shift/run.sh $(BUILD) final || status=1; \
	scripts/scan_shift/run.sh $(ECO2) final || status=1; \
	$(MAKE) $(VIEWS)/$(DESIGN).scan.json || status=1; \
	SCAN_DESCRIPTION=$(VIEWS)/$(DESIGN).scan.json scripts/scan_capture/run.sh --selftest $(BUILD) || status=1; \
	SCAN_DESCRIPTION=$(VIEWS)/$(DESIGN).scan.json scripts/scan_capture/run.sh $(BUILD) final || status=1; \
	SCAN_DESCRIPTION=$(ECO2)/views/$(DESIGN).scan.json scripts/scan_capture/run.sh $(ECO2) final || status=1; \
	$(MAKE) scan-enable || status=1; \
	$(ECO2_MAKE) scan-enable || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-clocks CHECK_DB=$(ECO2)/final/final.odb CHECK_SPEF=$(ECO2)/final/$(DESIGN).slow.spef || status=1; \
	scripts/views_timing/run.sh --selftest $(ECO2) || status=1; \
	scripts/views_timing/run.sh $(ECO2) || status=1; \
	wait $$base_antenna || status=1; \
	tail -2 $(SIGNOFF_OUT)/antenna.log; \
	wait $$change_antenna || status=1; \
	tail -2 $(SIGNOFF_OUT)/antenna_eco2.log; \
	wait $$base || status=1; \
	tail -3 $(SIGNOFF_OUT)/$(DESIGN).log; \
	wait $$change || status=1; \
	tail -3 $(SIGNOFF_OUT)/$(DESIGN)_eco2.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/setup $(BUILD)/synth $(addprefix $(BUILD)/,$(STAGES))
