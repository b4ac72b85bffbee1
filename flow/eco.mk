# ============================================================================
# eco.mk : functional ECO revision on the routed base database
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# ECO_TREE is the frozen tree with the patch in eco/ applied (make eco-tree).
# Its RTL is synthesized by the base's own script, so register names match
# the base's.
ECO_TREE               ?= build/eco/tree
ECO_BUILD              ?= build/ruidoso_eco
export ECO_BASE        ?= build/ruidoso

ECO_DESIGN_JSON         = $(firstword $(wildcard $(ECO_TREE)/design.json) design.json)
ECO_SYNTH_FILES         = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' $(ECO_TREE) $(ECO_DESIGN_JSON))

# Order logic of the patch, mapped alone with this ABC delay target
ECO_ORDER_MODULE        = eco/tracker_order.sv
ECO_ORDER_DELAY_PS      = 3000

# New cells: the port buffer of a rewired output, as on every base output,
# and the window around each new cell that its filler cells clear
export ECO_PORT_BUFFER  = sg13g2_buf_1
export ECO_FILL_WINDOW  = 20.0

# A new gate whose readers stand over ECO_LONG_NET um from it drives them
# through an ECO_NET_BUFFER placed beside it (eco_edit.tcl, long new nets)
export ECO_LONG_NET     = 100
export ECO_NET_BUFFER   = sg13g2_buf_4

# Flip-flops of the kit, whose outputs pull no new cell (eco_edit.tcl,
# placement of the new cells)
export ECO_REGISTER_CELLS = sg13g2_*df*

# Repair inside the changed cone only, with the kit's fanout limit. A
# round times the cone's new and resized cells on placement estimates until
# the next extraction, and routing has moved the worst ECO path by up to
# 0.113 ns from that view, so the setup margin is twice the base's own after
# routing (ECO_SETUP_MARGIN). On the release build's base the first round
# at 0.20 ns gave +0.084 ns at the finish, and the second +0.113 ns, the
# base's own worst (runs record "Towards release 1.0.1", section 5). On the
# base of the reset mend, routing took 0.17 and 0.39 ns from the first
# round's estimate in two trials, so the margin is 0.30 ns (runs record
# "Reset-domain crossings", section 7).
export ECO_CONE_SETUP_MARGIN = 0.30
export ECO_CONE_HOLD_MARGIN  = 0.03
# The second round sizes and swaps only. Its rebuffering needs a global
# route of every net it touches, and the incremental global route left an
# ECO net whose two pins lie close together with a route to one pin, on
# which repair_timing stopped (RSZ-0074, eco_net_117 on fcf9e04's base).
export ECO_SECOND_MOVES      = sizeup,swap
export ECO_FANOUT_LIMIT      = 8
export ECO_FANOUT_BUFFER     = sg13g2_buf_2

# Limits of the revision
export ECO_CELLS_ADDED  = 250
export ECO_CELLS_MOVED  = 500
export ECO_LEAF_LIMIT   = 8

ECO_LOGS    = $(ECO_BUILD)/logs
ECO_ENV     = BUILD=$(ECO_BUILD) REPORTS=$(ECO_BUILD)/reports
eco_run     = start=$$(date +%s); $(ECO_ENV) $(2) 2>&1 | tee $(ECO_LOGS)/$(1).log >/dev/null || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
              echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt

# The rules below stand only in the calling make; the base's own rules serve
# the sub-makes that run with BUILD set to the revision's folder.
ifneq ($(BUILD),$(ECO_BUILD))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
ECO_SETTINGS = ECO_BASE ECO_ORDER_DELAY_PS ECO_PORT_BUFFER ECO_FILL_WINDOW ECO_CONE_SETUP_MARGIN ECO_CONE_HOLD_MARGIN \
               ECO_FANOUT_LIMIT ECO_FANOUT_BUFFER ECO_LONG_NET ECO_NET_BUFFER ECO_REGISTER_CELLS ROUTE_GUIDE_MARGIN ROUTE_GUARD_NETS

$(ECO_BUILD)/eco_patch.stamp: $(ECO_BUILD)/1_synth.v FORCE
	$(call stamp,$(ECO_BASE)/6_final.v $(ECO_BUILD)/1_synth.v flow/eco_patch.py $(ECO_ORDER_MODULE),$(call values,$(ECO_SETTINGS)))

$(ECO_BUILD)/eco_edit.stamp: $(ECO_BUILD)/eco_patch.tcl $(ECO_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco_patch.tcl $(ECO_BASE)/6_final.odb flow/eco_edit.tcl flow/eco_common.tcl flow/route_guard.tcl $(BACKEND_COMMON),$(call values,$(ECO_SETTINGS) $(BACKEND_SETTINGS)))

$(ECO_BUILD)/eco_repair.stamp: $(ECO_BUILD)/5_2_route.odb FORCE
	$(call stamp,$(ECO_BUILD)/5_2_route.odb flow/extract.tcl flow/eco_repair.tcl flow/eco_common.tcl flow/route_guard.tcl $(BACKEND_COMMON),$(call values,$(ECO_SETTINGS) $(BACKEND_SETTINGS) ECO_SECOND_MOVES))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Synthesis is the base's own rule, run with the build folder and RTL of the
# revision.
$(ECO_BUILD)/1_synth.v: FORCE
	@mkdir -p $(ECO_LOGS)
	@test -f $(ECO_TREE)/rtl/tracker.sv || { echo "ECO FAIL: no patched tree at $(ECO_TREE) (make eco-tree)"; exit 1; }
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_SYNTH_FILES)" $@

# The order logic is mapped alone and bound to the base's final netlist,
# which is checked against the ECO's own synthesis of the patched RTL.
$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/eco_patch.stamp
	@$(call eco_run,eco_patch,python3 flow/eco_patch.py $(ECO_BASE)/6_final.v $(ECO_BUILD)/1_synth.v $@ \
	    --liberty $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --module $(ECO_ORDER_MODULE) \
	    --delay $(ECO_ORDER_DELAY_PS) --dont-use $(DONT_USE))
	@cat $(ECO_LOGS)/eco_patch.log

$(ECO_BUILD)/5_2_route.odb: THREADS = $(BACKEND_THREADS)
$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/eco_edit.stamp
	@$(call eco_run,eco_edit,$(OPENROAD) flow/eco_edit.tcl)
	@cat $(ECO_BUILD)/reports/eco_edit_summary.txt

# Two rounds of repair, each on a fresh extraction in a session of its own
# (see flow/extract.tcl); the second takes the first's repaired cells into
# its cone.
$(ECO_BUILD)/5_3_repair.odb: THREADS = $(BACKEND_THREADS)
$(ECO_BUILD)/5_3_repair.odb: $(ECO_BUILD)/eco_repair.stamp
	@$(call eco_run,eco_extract,REPAIR_INPUT=5_2_route $(OPENROAD) flow/extract.tcl)
	@$(call eco_run,eco_repair_first,ECO_REPAIR_INPUT=5_2_route ECO_REPAIR_OUTPUT=5_3_repair_first \
	    ECO_REPAIR_TAG=eco_repair_first ECO_CONE_EXTRA= $(OPENROAD) flow/eco_repair.tcl)
	@cat $(ECO_BUILD)/reports/eco_repair_first_summary.txt
	@$(call eco_run,eco_extract_second,REPAIR_INPUT=5_3_repair_first $(OPENROAD) flow/extract.tcl)
	@$(call eco_run,eco_repair,ECO_REPAIR_INPUT=5_3_repair_first ECO_REPAIR_OUTPUT=5_3_repair \
	    ECO_REPAIR_TAG=eco_repair ECO_CONE_EXTRA=$(ECO_BUILD)/eco_repair_first_repaired.txt ECO_MOVES=$(ECO_SECOND_MOVES) \
	    $(OPENROAD) flow/eco_repair.tcl)
	@cat $(ECO_BUILD)/reports/eco_repair_summary.txt

# The finish, netlist, parasitics and GDS are the base's own rules, run on
# the revision's repaired database.
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/5_3_repair.odb FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/5_3_repair.odb $@

# Cells added and moved against the base, and the record register's leaves
$(ECO_BUILD)/reports/eco_summary.txt: $(ECO_BUILD)/6_final.gds
	@$(ECO_ENV) $(OPENROAD) flow/eco_report.tcl > $(ECO_LOGS)/eco_report.log 2>&1 || \
	    { rm -f $@; tail -30 $(ECO_LOGS)/eco_report.log; exit 1; }
	@head -8 $@
	@ODB=$(ECO_BUILD)/6_final.odb LEAF_LIMIT=$(ECO_LEAF_LIMIT) $(OPENROAD) scripts/clock_leaf.tcl 2>&1 | grep -v "^\[INFO" \
	    | tee $(ECO_LOGS)/clock_leaf.log
	@grep -q "^CLOCK LEAF PASS" $(ECO_LOGS)/clock_leaf.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco eco-synth eco-patch eco-scan-shift

eco-synth: $(ECO_BUILD)/1_synth.v
eco-patch: $(ECO_BUILD)/eco_patch.tcl
eco: $(ECO_BUILD)/reports/eco_summary.txt

# Shift through every chain of the revision, with the new register where the
# edit stitched it
eco-scan-shift: $(ECO_BUILD)/6_final.gds
	tests/scan/run.sh $(ECO_BUILD)/6_final.odb --report $(ECO_BUILD)/reports/scan_chains.txt

endif
