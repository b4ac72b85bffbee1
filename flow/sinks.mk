# ============================================================================
# sinks.mk : own clock buffers for sinks over the slew limit
# ============================================================================
# A register clock pin that the repaired database's typical-corner report
# still finds over the slew limit gets a clock buffer of its own
# (flow/clock_sinks.tcl); the finish reads the stage's database.

$(BUILD)/5_4_sinks.stamp: $(BUILD)/5_3_repair.odb FORCE
	$(call stamp,$(BUILD)/5_3_repair.odb flow/sinks.mk flow/extract.tcl flow/clock_slew.tcl flow/clock_sinks.tcl flow/route_guard.tcl $(BACKEND_COMMON),$(call values,$(BACKEND_SETTINGS) CLOCK_SLEW_LIMIT ROUTE_GUIDE_MARGIN ROUTE_GUARD_NETS))

$(BUILD)/5_4_sinks.odb: THREADS = $(BACKEND_THREADS)
$(BUILD)/5_4_sinks.odb: $(BUILD)/5_4_sinks.stamp
	@$(call run,5_4_sinks_extract,REPAIR_INPUT=5_3_repair $(OPENROAD) flow/extract.tcl)
	@ODB=$(BUILD)/5_3_repair.odb SPEF=$(BUILD)/5_3_repair.spef $(OPENROAD) flow/clock_slew.tcl 2>&1 | grep -v "^\[INFO" \
	    > $(REPORTS)/5_4_sinks_clock_slew.txt || { cat $(REPORTS)/5_4_sinks_clock_slew.txt; exit 1; }
	@grep "^clock" $(REPORTS)/5_4_sinks_clock_slew.txt
	@$(call run,5_4_sinks,CLOCK_SLEW_REPORT=$(REPORTS)/5_4_sinks_clock_slew.txt $(OPENROAD) flow/clock_sinks.tcl)
	@cat $(REPORTS)/5_4_sinks_summary.txt

# The stage's database is rewritten only when its stamp moves, so its date
# stands for its content here.
$(BUILD)/6_final.odb: $(BUILD)/5_4_sinks.odb

.PHONY: sinks
sinks: $(BUILD)/5_4_sinks.odb
