# ============================================================================
# handoff.mk : hard macro views for the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
HANDOFF                   = build/handoff
HANDOFF_THREADS           = 3
HANDOFF_CORNERS           = slow typical fast
HANDOFF_MODES             = func shift
HANDOFF_INPUTS            = 6_final.odb 6_final.gds 6_final.v 6_final_slow.spef 6_final.spef 6_final_fast.spef

export SUPPLY_PIN_LAYER   = TopMetal1
export CELL_LIB_TYPICAL   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIBS_TYPICAL = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# A revision's final views lie in build/REVISION unless REVISION_BUILD_<name>
# names another folder. The ECO revision joins once its database exists.
revision_build = $(or $(REVISION_BUILD_$(1)),build/$(1))
REVISIONS     ?= ruidoso $(if $(wildcard $(call revision_build,ruidoso_eco)/6_final.odb),ruidoso_eco)

HANDOFF_SESSION = $(NOASLR) openroad -exit -no_init -threads 1

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# The final files are judged by content, as the flow's own stamps are, and
# never rebuilt from here.
define handoff_revision
$(1)_IN  := $(call revision_build,$(1))
$(1)_TMP := $(HANDOFF)/$(1)/scratch
$(1)_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/ruidoso_$(corner).spef)
$(1)_LIB  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/ruidoso_$(corner).lib)
$(1)_SDC  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/ruidoso_$(mode)_$(corner).sdc))
$(1)_VIEWS = $(HANDOFF)/$(1)/ruidoso.gds $(HANDOFF)/$(1)/ruidoso.v $(HANDOFF)/$(1)/ruidoso.lef \
             $$($(1)_SPEF) $$($(1)_LIB) $$($(1)_SDC) $(HANDOFF)/$(1)/arrivals.txt

$(HANDOFF)/$(1)/inputs.stamp: FORCE
	@mkdir -p $$($(1)_TMP)/logs
	@for file in $(HANDOFF_INPUTS); do \
	    test -f $$($(1)_IN)/$$$$file || { echo "HANDOFF FAIL: $(1) has no $$($(1)_IN)/$$$$file"; exit 1; }; \
	done
	@cd $$($(1)_IN) && sha256sum $(HANDOFF_INPUTS) > $(CURDIR)/$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): final views changed"; fi

$(HANDOFF)/$(1)/ruidoso.gds: $(HANDOFF)/$(1)/inputs.stamp
	cp $$($(1)_IN)/6_final.gds $$@

$(HANDOFF)/$(1)/ruidoso.v: $(HANDOFF)/$(1)/inputs.stamp
	cp $$($(1)_IN)/6_final.v $$@

$(HANDOFF)/$(1)/ruidoso_typical.spef: $(HANDOFF)/$(1)/inputs.stamp
	cp $$($(1)_IN)/6_final.spef $$@

$(HANDOFF)/$(1)/ruidoso_%.spef: $(HANDOFF)/$(1)/inputs.stamp
	cp $$($(1)_IN)/6_final_$$*.spef $$@

$(HANDOFF)/$(1)/ruidoso.lef: $(HANDOFF)/$(1)/inputs.stamp flow/handoff_abstract.tcl flow/handoff_load.tcl
	REVISION_BUILD=$$($(1)_IN) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$$($(1)_TMP) \
	    $(HANDOFF_SESSION) flow/handoff_abstract.tcl > $$($(1)_TMP)/logs/abstract.log 2>&1 \
	    || { tail -20 $$($(1)_TMP)/logs/abstract.log; exit 1; }

$(HANDOFF)/$(1)/ruidoso_%.lib: $(HANDOFF)/$(1)/inputs.stamp flow/handoff_model.tcl flow/handoff_load.tcl $(SDC_FUNC)
	REVISION_BUILD=$$($(1)_IN) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$$($(1)_TMP) CORNER=$$* \
	    $(HANDOFF_SESSION) flow/handoff_model.tcl > $$($(1)_TMP)/logs/model_$$*.log 2>&1 \
	    || { tail -20 $$($(1)_TMP)/logs/model_$$*.log; exit 1; }

$(HANDOFF)/$(1)/arrivals.txt: $$($(1)_SDC)
	cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_TMP)/arrivals_$(mode)_$(corner).txt)) \
	    | awk 'NR == 1 || $$$$1 != "clock"' > $$@
endef

define handoff_mode
$(HANDOFF)/$(1)/ruidoso_$(2)_%.sdc: $(HANDOFF)/$(1)/inputs.stamp flow/handoff_sdc.tcl flow/handoff_load.tcl \
        $(SDC_FUNC) $(SDC_SHIFT)
	REVISION_BUILD=$$($(1)_IN) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$$($(1)_TMP) CORNER=$$* MODE=$(2) \
	    $(HANDOFF_SESSION) flow/handoff_sdc.tcl > $$($(1)_TMP)/logs/sdc_$(2)_$$*.log 2>&1 \
	    || { tail -20 $$($(1)_TMP)/logs/sdc_$(2)_$$*.log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(revision),$(mode)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Every session runs on one thread, HANDOFF_THREADS of them at a time.
.PHONY: handoff handoff-views

handoff:
	$(MAKE) -j$(HANDOFF_THREADS) handoff-views
	@for revision in $(REVISIONS); do echo "$$revision:"; ls -1 $(HANDOFF)/$$revision | grep -v "^scratch$$\|^check$$\|stamp$$" | sed 's/^/    /'; done

handoff-views: $(foreach revision,$(REVISIONS),$($(revision)_VIEWS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each view is opened by a tool of the chip's flow: the LEF and each Liberty
# model by OpenROAD under a wrapper that instantiates the block, the netlist,
# SPEF and SDC of each mode and corner by OpenSTA, the GDS by KLayout. The
# checks read whatever lies in HANDOFF and never rebuild it.
export HANDOFF_TIMED_PINS = pix_* s_axi_* rec_* irq

# Ports that have no arc: outputs tied off and the address bits below the
# word, which the block never reads. Record bit 1 is a tied spare in the base
# revision and the jump flag in the ECO revision.
HANDOFF_UNTIMED             = rec_data[5] s_axi_bresp[0] s_axi_rresp[0] \
                              s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
HANDOFF_UNTIMED_ruidoso     = rec_data[1] $(HANDOFF_UNTIMED)
HANDOFF_UNTIMED_ruidoso_eco = $(HANDOFF_UNTIMED)

define handoff_check_revision
$(1)_CHECKS = $(HANDOFF)/$(1)/check/gds.log \
              $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/check/model_$(corner).log) \
              $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/check/netlist_$(mode)_$(corner).log))

$(HANDOFF)/$(1)/check/gds.log: FORCE
	@mkdir -p $$(@D)
	{ $(PYTHON_EXE) flow/handoff_check_gds.py $(HANDOFF)/$(1)/ruidoso.gds $(HANDOFF)/$(1)/ruidoso.lef \
	  && $(PYTHON_EXE) scripts/check_topmetal2.py $(HANDOFF)/$(1)/ruidoso.gds; } > $$@ 2>&1 \
	    || { tail -5 $$@; exit 1; }

$(HANDOFF)/$(1)/check/model_%.log: FORCE
	@mkdir -p $$(@D)
	HANDOFF_VIEWS=$(HANDOFF)/$(1) CHECK_OUT=$$(@D) CORNER=$$* HANDOFF_UNTIMED_PINS='$(HANDOFF_UNTIMED_$(1))' \
	    $(HANDOFF_SESSION) flow/handoff_check_model.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; }
	@grep -q "^HANDOFF CHECK PASS" $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/check/netlist_$(mode)_%.log: FORCE
	@mkdir -p $$(@D)
	HANDOFF_VIEWS=$(HANDOFF)/$(1) CHECK_OUT=$$(@D) CORNER=$$* MODE=$(mode) \
	    sta -no_init -no_splash -exit -threads 1 flow/handoff_check_netlist.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; }
	@grep -q "^HANDOFF CHECK PASS" $$@
)
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_check_revision,$(revision))))

.PHONY: handoff-check handoff-check-sessions

handoff-check-sessions: $(foreach revision,$(REVISIONS),$($(revision)_CHECKS))

# The revisions are pin-compatible: every revision's pins and outline must
# equal those of the first.
handoff-check:
	@set -- $(REVISIONS); first=$$1; shift; for revision in "$$@"; do \
	    cmp -s $(HANDOFF)/$$first/pins.txt $(HANDOFF)/$$revision/pins.txt \
	        || { echo "HANDOFF CHECK FAIL: the pins of $$revision differ from those of $$first"; exit 1; }; \
	    [ "$$(grep -m1 SIZE $(HANDOFF)/$$first/ruidoso.lef)" = "$$(grep -m1 SIZE $(HANDOFF)/$$revision/ruidoso.lef)" ] \
	        || { echo "HANDOFF CHECK FAIL: the outline of $$revision differs from that of $$first"; exit 1; }; \
	    echo "$$revision: pins and outline equal to $$first"; \
	done
	@status=0; $(MAKE) --no-print-directory -k -j$(HANDOFF_THREADS) handoff-check-sessions || status=1; \
	for revision in $(REVISIONS); do \
	    grep -h "^HANDOFF CHECK\|^netlist \|^lef: \|^gds: \|^TOPMETAL2" $(HANDOFF)/$$revision/check/*.log \
	        | sed "s|^|$$revision: |"; \
	done; \
	if [ $$status -ne 0 ]; then echo "HANDOFF CHECK FAIL"; exit 1; fi
	@for revision in $(REVISIONS); do \
	    echo "$$revision: worst port slack (ns), func mode, model under the wrapper against the netlist"; \
	    $(PYTHON_EXE) flow/handoff_compare.py $(HANDOFF)/$$revision/check $(HANDOFF_CORNERS) \
	        | tee $(HANDOFF)/$$revision/check/model_against_netlist.txt; \
	done
	@echo "HANDOFF CHECK PASS"
