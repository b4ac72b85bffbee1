# ============================================================================
# backend.mk : clock tree, routing and final views
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
export BACKEND_THREADS          = 8
export BACKEND_DONT_USE         = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Clock tree, with leaves held to the kit's fanout limit of 8
export CTS_BUFFERS              = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER          = sg13g2_buf_16
export CTS_FREE_BUFFER          = sg13g2_buf_8
export CTS_CLUSTER_SIZE         = 8
export CTS_CLUSTER_DIAMETER     = 60
export CTS_BUFFER_DISTANCE      = 200
export CTS_BRANCH_DISTANCE      = 20
export CTS_DELAY_BUFFER         = sg13g2_buf_4
export CLOCK_DELAY_CELL         = sg13g2_dlygate4sd3_1
export CLOCK_SINK_REACH         = 500
export CTS_BALANCE_BUFFER       = sg13g2_buf_8
export BALANCE_DELAY_CELLS      = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export BALANCE_LINK_SPAN        = 60
export CAPTURE_CLOCK_BUFFER     = sg13g2_buf_8
export MEMORY_CLOCK_BUFFER      = sg13g2_buf_8
export MEMORY_CLOCK_LEAD        = 0.40
export MEMORY_REPEATER_DISTANCE = 400
export DELAY_LIMIT              = 40
export BRANCH_TOLERANCE         = 0.10
export BRANCH_ROUNDS            = 8

# Timing repair after the tree. Setup reads worse at global route, so the
# tree stage repairs to a margin.
export SETUP_MARGIN             = 0.10
export HOLD_MARGIN              = 0.05
export REPAIR_TNS               = 100
export HOLD_BUFFER_PERCENT      = 20

# Repair at global route keeps a margin for what detailed routing adds
export GRT_SETUP_MARGIN         = 0.20

# Routing, with Metal2 kept light because crowding it slows the detailed router.
# Metal3 at 0.50 left three gcells of horizontal overflow at the east end of an
# FFT pair channel (runs record: routed-area outline). With the estimates'
# capacitance fitted to extraction, placement buffers more nets, and Metal3 at
# 0.45 overflowed by 1,014 at the east end of the upper calibration pair's
# channel, 788 of it straight over the macro, and at 0.20 (Metal5 0.10) the
# repairs' incremental routes left 99 there (runs record: second full pass).
export LAYER_ADJUSTMENTS        = Metal2:0.65 Metal3:0.10 Metal4:0.15 Metal5:0.05
export DIODE_CELL               = sg13g2_antennanp
export ANTENNA_ITERATIONS       = 5
export ANTENNA_MARGIN           = 10
export MEMORY_CLOCK_MARGIN      = 0.10
export MEMORY_ROUNDS            = 4
export ROUTE_ITERATIONS         = 64

# Repair on the routed and extracted database, in three rounds. Buffers are
# not removed there. A changed net is judged on a placement estimate until
# the next round extracts it again: on the full pass's database the repair
# read hold +0.031 ns and the finish -0.021 ns, hence the margins.
export ECO_SETUP_MARGIN         = 0.10
export ECO_HOLD_MARGIN          = 0.06
export ECO_MOVES                = sizeup,swap,buffer
export ECO_SLEW_MARGIN          = 10
export ECO_CAP_MARGIN           = 10
export SLEW_REPAIR_BUFFER       = sg13g2_buf_4
export ROUTE_GUIDE_MARGIN       = 5.0
export ROUTE_GUARD_NETS         = 8
export ROUTE_REPAIR_ROUNDS      = 3

# Final views
export FILL_CELLS               = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES                = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export KLAYOUT_TECH             = $(PLATFORM_DIR)/sg13g2.lyt
export LAYER_MAP                = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS                 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS                = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export IMAGE_WIDTH              = 800

# ECO reserve beside the record register
export LEAF_LIMIT               = 7

# Clock-pin slew limit at the typical corner, reported after the tree and
# after routing. Each round of repair after routing moves a clock driver
# that stands over CLOCK_LEAF_OFFSET um from the centre of its sinks to that
# centre, and gives one nearer a larger buffer, where a sink is within
# CLOCK_SLEW_MARGIN of the limit.
export CLOCK_SLEW_LIMIT         = 0.150
export CLOCK_SLEW_MARGIN        = 0.010
export CLOCK_LEAF_OFFSET        = 100
export CLOCK_LEAF_BUFFER        = sg13g2_buf_16

BACKEND_SETTINGS = TRACK_ENTRIES MACROS BUILD BACKEND_DONT_USE CTS_BUFFERS CTS_ROOT_BUFFER CTS_FREE_BUFFER CTS_CLUSTER_SIZE \
                  CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_BRANCH_DISTANCE CTS_DELAY_BUFFER CLOCK_DELAY_CELL CLOCK_SINK_REACH CTS_BALANCE_BUFFER BALANCE_DELAY_CELLS BALANCE_LINK_SPAN CAPTURE_CLOCK_BUFFER MEMORY_CLOCK_BUFFER \
                  MEMORY_CLOCK_LEAD MEMORY_REPEATER_DISTANCE DELAY_LIMIT BRANCH_TOLERANCE BRANCH_ROUNDS SETUP_MARGIN HOLD_MARGIN \
                  REPAIR_TNS HOLD_BUFFER_PERCENT GRT_SETUP_MARGIN LAYER_ADJUSTMENTS MEMORY_CLOCK_MARGIN MEMORY_ROUNDS \
                  DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN ROUTE_ITERATIONS ROUTE_REPAIR_ROUNDS \
                  FILL_CELLS RCX_RULES RC_SPREAD SLEW_MARGIN CAP_MARGIN REPAIR_MOVES
BACKEND_COMMON   = flow/backend.tcl flow/backend.mk $(FLOW_COMMON)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(BUILD)/4_cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/cts.tcl flow/clock_slew.tcl scripts/clock_leaf.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS)))

$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/global_route.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS)))

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb flow/detail_route.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS)))

$(BUILD)/5_3_repair.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb flow/extract.tcl flow/clock_slew.tcl flow/route_repair.tcl flow/route_guard.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MOVES ECO_SLEW_MARGIN ECO_CAP_MARGIN SLEW_REPAIR_BUFFER ROUTE_GUIDE_MARGIN ROUTE_GUARD_NETS CLOCK_SLEW_LIMIT CLOCK_SLEW_MARGIN CLOCK_LEAF_OFFSET CLOCK_LEAF_BUFFER))

$(BUILD)/6_final.stamp: $(BUILD)/5_3_repair.odb FORCE
	$(call stamp,$(BUILD)/5_3_repair.odb flow/finish.tcl flow/clock_slew.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS)))

$(BUILD)/6_final.gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def flow/stream.py $(CELL_GDS) $(MACRO_GDS),$(call values,KLAYOUT_TECH LAYER_MAP))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The record register's clock leaves are checked as soon as the tree exists.
$(BUILD)/4_cts.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	@$(call run,4_cts,$(OPENROAD) flow/cts.tcl)
	@ODB=$@ $(OPENROAD) scripts/clock_leaf.tcl 2>&1 | grep -v "^\[INFO" | tee $(LOGS)/4_cts_clock_leaf.log
	@grep -q "^CLOCK LEAF PASS" $(LOGS)/4_cts_clock_leaf.log || { rm -f $@; exit 1; }
	@ODB=$@ $(OPENROAD) flow/clock_slew.tcl 2>&1 | grep -v "^\[INFO" > $(REPORTS)/4_cts_clock_slew.txt || \
	    { cat $(REPORTS)/4_cts_clock_slew.txt; rm -f $@; exit 1; }
	@cat $(REPORTS)/4_cts_summary.txt
	@grep "^clock slew" $(REPORTS)/4_cts_clock_slew.txt

$(BUILD)/5_1_grt.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	@$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)
	@cat $(REPORTS)/5_1_grt_summary.txt

$(BUILD)/5_2_route.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	@$(call run,5_2_route,$(OPENROAD) flow/detail_route.tcl)
	@cat $(REPORTS)/5_2_route_summary.txt

# A round of repair after routing: extraction in a session of its own, the
# clock drivers near the slew limit at the typical corner, then the repair.
repair_round = $(call run,$(2)_extract,REPAIR_INPUT=$(1) $(OPENROAD) flow/extract.tcl); \
	ODB=$(BUILD)/$(1).odb SPEF=$(BUILD)/$(1).spef LEAVES=$(REPORTS)/$(2)_clock_leaves.txt $(OPENROAD) flow/clock_slew.tcl 2>&1 \
	    | grep -v "^\[INFO" > $(REPORTS)/$(2)_clock_slew.txt || { cat $(REPORTS)/$(2)_clock_slew.txt; exit 1; }; \
	grep "^clock" $(REPORTS)/$(2)_clock_slew.txt; \
	$(call run,$(2),REPAIR_INPUT=$(1) REPAIR_OUTPUT=$(2) CLOCK_LEAVES=$(REPORTS)/$(2)_clock_leaves.txt $(OPENROAD) flow/route_repair.tcl); \
	cat $(REPORTS)/$(2)_summary.txt

$(BUILD)/5_3_repair.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/5_3_repair.odb: $(BUILD)/5_3_repair.stamp
	@$(call repair_round,5_2_route,5_3_repair_first)
	@$(call repair_round,5_3_repair_first,5_3_repair_second)
	@$(call repair_round,5_3_repair_second,5_3_repair)

$(BUILD)/6_final.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	@$(call run,6_final,$(OPENROAD) flow/finish.tcl)
	@ODB=$@ SPEF=$(BUILD)/6_final.spef $(OPENROAD) flow/clock_slew.tcl 2>&1 | grep -v "^\[INFO" \
	    > $(REPORTS)/6_final_clock_slew.txt || { cat $(REPORTS)/6_final_clock_slew.txt; rm -f $@; exit 1; }
	@cat $(REPORTS)/6_final_summary.txt
	@grep "^clock slew" $(REPORTS)/6_final_clock_slew.txt

$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.stamp
	@$(call run,6_gds,klayout -b -r flow/stream.py -rd in_def=$(BUILD)/6_final.def -rd out_gds=$@)

$(BUILD)/6_final.png: $(BUILD)/6_final.gds
	klayout -zz -r flow/snapshot.py -rd in_gds=$< -rd out_png=$@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: cts grt route repair final gds layout-image check-clock-leaf check-repair-idle repair-idle-round check-spares check-spares-bad

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
repair: $(BUILD)/5_3_repair.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
layout-image: $(BUILD)/6_final.png

# Spare clock leaf beside the record register, on the final database
check-clock-leaf: $(BUILD)/6_final.odb
	ODB=$< $(OPENROAD) scripts/clock_leaf.tcl 2>&1 | grep -v "^\[INFO" | tee $(LOGS)/clock_leaf.log
	@grep -q "^CLOCK LEAF PASS" $(LOGS)/clock_leaf.log

# Spare cells (flow/spares.tcl) on a final database, the base's unless
# SPARES_ODB names another (the ECO revision's); the check is seen to fail on
# a copy broken in each of six ways (scripts/spares_break.tcl).
SPARES_ODB ?= $(BUILD)/6_final.odb
SPARES_BAD  = build/spares_bad
SPARES_BAD_KINDS = output input clock reach hold place
check-spares:
	@mkdir -p $(LOGS)
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl 2>&1 | grep -v "^\[INFO" | tee $(LOGS)/check_spares.log
	@grep -q "^SPARES PASS" $(LOGS)/check_spares.log

check-spares-bad:
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)
	@for kind in $(SPARES_BAD_KINDS); do \
	    ( ODB=$(SPARES_ODB) OUT=$(SPARES_BAD)/$$kind.odb KIND=$$kind $(NOASLR) openroad -exit -no_init -threads 1 \
	          scripts/spares_break.tcl > $(SPARES_BAD)/$$kind.break.log 2>&1 && \
	      ODB=$(SPARES_BAD)/$$kind.odb $(NOASLR) openroad -exit -no_init -threads 1 scripts/check_spares.tcl \
	          > $(SPARES_BAD)/$$kind.log 2>&1 ) & \
	done; wait
	@status=0; for kind in $(SPARES_BAD_KINDS); do \
	    if ! grep -q "^BREAK DONE" $(SPARES_BAD)/$$kind.break.log; then \
	        echo "$$kind: the broken copy was not written"; status=1; \
	    elif grep -q "^SPARES FAIL" $(SPARES_BAD)/$$kind.log; then \
	        echo "$$kind: $$(grep -m1 '^  ' $(SPARES_BAD)/$$kind.log | sed 's/^ *//')"; \
	    else \
	        echo "$$kind: the check did not fail"; status=1; \
	    fi; done; \
	rm -f $(SPARES_BAD)/*.odb; \
	if [ $$status -eq 0 ]; then echo "SPARES BAD PASS: the check failed on all six broken copies"; \
	else echo "SPARES BAD FAIL"; exit 1; fi

# A repair round on the repaired database, in a folder of its own. That
# database needs no more repair, so the round must change no cell and write
# every wire, and every antenna diode, exactly as it read them; the digests
# of the two databases (scripts/route_digest.tcl) must be equal. A round that
# changes a cell leaves the check nothing to judge, and it fails.
IDLE_BUILD   = build/repair_idle
IDLE_THREADS = 4
check-repair-idle: $(BUILD)/5_3_repair.odb
	@rm -rf $(IDLE_BUILD)
	@mkdir -p $(IDLE_BUILD)/logs $(IDLE_BUILD)/reports
	@cp $< $(IDLE_BUILD)/5_3_repair.odb
	@$(MAKE) --no-print-directory BUILD=$(IDLE_BUILD) THREADS=$(IDLE_THREADS) repair-idle-round || \
	    { echo "REPAIR IDLE FAIL: the repair round stopped"; exit 1; }
	@for name in 5_3_repair 5_3_repair_idle; do \
	    ODB=$(IDLE_BUILD)/$$name.odb DIGEST=$(IDLE_BUILD)/$$name.digest $(OPENROAD) scripts/route_digest.tcl \
	        > $(IDLE_BUILD)/logs/$${name}_digest.log 2>&1 || { tail $(IDLE_BUILD)/logs/$${name}_digest.log; exit 1; }; \
	    grep "^digest" $(IDLE_BUILD)/logs/$${name}_digest.log; done
	@changed=$$(awk '/^cells added or changed/ {print $$NF}' $(IDLE_BUILD)/reports/5_3_repair_idle_summary.txt); \
	if [ "$$changed" != 0 ]; then echo "REPAIR IDLE FAIL: the round changed '$$changed' cells, so it judged nothing"; exit 1; fi
	@if cmp -s $(IDLE_BUILD)/5_3_repair.digest $(IDLE_BUILD)/5_3_repair_idle.digest; then \
	    echo "REPAIR IDLE PASS: no cell changed, every wire and diode as read"; \
	else \
	    diff $(IDLE_BUILD)/5_3_repair.digest $(IDLE_BUILD)/5_3_repair_idle.digest | head -20; \
	    echo "REPAIR IDLE FAIL: $$(diff $(IDLE_BUILD)/5_3_repair.digest $(IDLE_BUILD)/5_3_repair_idle.digest | grep -c '^>') digest lines differ"; \
	    exit 1; \
	fi

# The round itself, run by the check above with BUILD set to its folder
repair-idle-round:
	@$(call repair_round,5_3_repair,5_3_repair_idle)
