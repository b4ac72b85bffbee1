# ============================================================================
# Makefile : ruidoso implementation flow
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

include flow/settings.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')

export RTL_FILES ?= $(call design_key,files)
export MACROS    ?= $(call design_key,macros)
export BUILD     ?= build/ruidoso
export REPORTS    = $(BUILD)/reports
LOGS              = $(BUILD)/logs

# Every OpenROAD and Yosys run goes with address-space randomisation off
# (setarch -R), so that containers keyed by pointers iterate in the same
# order in every run (runs record "Towards release 1.0.1", section 4).
export NOASLR := setarch $(shell uname -m) -R
OPENROAD = $(NOASLR) openroad -exit -no_init -threads $(THREADS)
YOSYS    = YOSYS_MAX_THREADS=$(THREADS) $(NOASLR) yosys

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or settings changes, never
# on dates alone: each stamp holds a hash and is rewritten only when it moves.
# Synthesis follows only its own settings, the later stages all of them.
SYNTH_SETTINGS = DESIGN TRACK_ENTRIES RTL_FILES MACROS CELL_LIB_SLOW MACRO_LIBS_SLOW ABC_DELAY_PS \
                 ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO DONT_USE BUFFER_CELLS TIE_CELLS
values = $(foreach name,$(1),$(name)=$($(name)))

define stamp
	@mkdir -p $(BUILD) $(LOGS) $(REPORTS)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stage inputs changed: $@"; fi
endef

FLOW_COMMON = flow/settings.mk flow/common.tcl $(SDC_FLOW)

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(call values,$(SYNTH_SETTINGS)))

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),$(call values,TRACK_ENTRIES MACROS BUILD))

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(call values,TRACK_ENTRIES MACROS BUILD))

$(BUILD)/4_1_global.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/global_place.tcl flow/spares.tcl $(FLOW_COMMON),$(call values,TRACK_ENTRIES MACROS BUILD))

$(BUILD)/4_place.stamp: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,$(BUILD)/4_1_global.odb flow/detail_place.tcl flow/backend.tcl $(FLOW_COMMON),$(call values,TRACK_ENTRIES MACROS BUILD))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage logs its run time in logs/times.txt.
run = start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log >/dev/null || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
      echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@grep -h "^logic cells" $(REPORTS)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	@$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	@$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_1_global.odb: $(BUILD)/4_1_global.stamp
	@$(call run,4_1_global,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	@$(call run,4_place,$(OPENROAD) flow/detail_place.tcl)
	@cat $(REPORTS)/4_place_summary.txt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn global place floorplan-check ci ci-flow signoff clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global: $(BUILD)/4_1_global.odb
place: $(BUILD)/4_place.odb

# Floorplan and scan targets on the placed database
floorplan-check: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^FLOORPLAN PASS" $(LOGS)/check_floorplan.log

# CI: the model, unit and bench tests, the mutants, and the flow through placement
ci:
	bash scripts/ci.sh

# CI: the flow through placement with its checks, then the early sign-off run
ci-flow: floorplan-check
	signoff run signoff/ruidoso.toml --early $(BUILD)/4_place.odb

# The whole block from synthesis to GDS, the sign-off command and the
# project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Own checks beside the sign-off command
# ----------------------------------------------------------------------------
include flow/backend.mk
include flow/sinks.mk
include flow/handoff.mk
include flow/eco.mk
include tests/checks.mk
include scripts/checks.mk
include eco/eco.mk

FORCE:
