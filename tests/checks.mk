# ============================================================================
# checks.mk : port comparison, scan shift and reset crossings
# ============================================================================

.PHONY: compare scan-shift

# ----------------------------------------------------------------------------
# Ports against the frozen RTL over the workload run
# ----------------------------------------------------------------------------
# The reference is the revision in tests/compare/frozen.txt unless
# COMPARE_REVISION names another, and the design under test is the work
# tree's RTL unless COMPARE_NETLIST names a netlist.
COMPARE_REVISION ?=
COMPARE_NETLIST  ?=

compare:
	tests/compare/run.sh $(COMPARE_REVISION) $(if $(COMPARE_NETLIST),--netlist $(COMPARE_NETLIST))

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The chains are stitched in the database at global placement, and the chain
# report lies in the reports folder beside it.
SCAN_NETLIST ?= $(or $(BUILD),build/ruidoso)/4_place.odb

scan-shift: $(SCAN_NETLIST)
	tests/scan/run.sh $(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Reset-domain crossings on the flattened RTL
# ----------------------------------------------------------------------------
RDC_JSON ?= build/rdc/design.json

.PHONY: rdc rdc-netlist rdc-sim

rdc-netlist:
	@mkdir -p $(dir $(RDC_JSON))
	RDC_JSON=$(RDC_JSON) $(YOSYS) -q -c tests/rdc/elaborate.tcl

rdc:
	tests/rdc/run.sh

# Delay simulation of a synthesized netlist with swept reset offsets; about
# an hour at four jobs, so it stays outside make ci and make signoff.
RDC_NETLIST ?= $(or $(BUILD),build/ruidoso)/1_synth.v

rdc-sim: $(RDC_NETLIST)
	tests/rdc/sim/run.sh $(RDC_NETLIST)
