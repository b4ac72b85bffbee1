# ============================================================================
# checks.mk : idle power, port clock and TopMetal2 checks
# ============================================================================

CHECKS        = build/checks
CHECK_THREADS = 3
PYTHON_EXE   ?= python3

# Idle power runs on the synthesized netlist until the routed one and its
# typical-corner parasitics are given here.
IDLE_NETLIST ?= $(BUILD)/1_synth.v
IDLE_SPEF    ?=

# Port clock reads $(BUILD)/6_final.odb, else the last *cts*.odb there by
# name. SPEF_SLOW and SPEF_FAST, when both are given, replace the estimate
# from placement.
PORT_CLOCK_ODB ?=

TM2_GDS      ?= $(BUILD)/6_final.gds

.PHONY: idle-power port-clock check-tm2

idle-power:
	@mkdir -p $(CHECKS)
	python3 scripts/idle_power.py --netlist $(IDLE_NETLIST) --folder $(CHECKS)/idle_power \
	    --threads $(CHECK_THREADS) $(if $(IDLE_SPEF),--spef $(IDLE_SPEF)) 2>&1 | tee $(CHECKS)/idle_power.log

port-clock:
	@mkdir -p $(CHECKS)
	ODB=$(PORT_CLOCK_ODB) $(NOASLR) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/port_clock.tcl 2>&1 \
	    | tee $(CHECKS)/port_clock.log
	@grep -q "^PORT CLOCK PASS" $(CHECKS)/port_clock.log

check-tm2:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TM2_GDS) 2>&1 | tee $(CHECKS)/check_tm2.log
