# ============================================================================
# eco.mk : patched tree of the functional ECO revision
# ============================================================================

.PHONY: eco-tree eco-compare

ECO_TREE      = build/eco/tree
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
COMPARE_OUT  ?= build/compare

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The tree is built afresh every time, so that a patch never meets its own
# earlier result, and a reject stops the build.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/scripts
	cp -r rtl model tb tests design.json $(ECO_TREE)/
	cp scripts/make_cases.py $(ECO_TREE)/scripts/
	find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_TREE) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done
	python3 $(ECO_TREE)/scripts/make_cases.py | tee $(ECO_TREE)/cases.log
	python3 eco/design.py $(ECO_TREE) > $(ECO_TREE)/ruidoso_eco.json

# ----------------------------------------------------------------------------
# Ports of the ECO against the frozen RTL
# ----------------------------------------------------------------------------
# Over the workload run the ports agree, and over the fringe-rule run they
# must differ in rec_data, which is the comparison's test on a bad input.
eco-compare: eco-tree
	tests/compare/run.sh --rtl $(ECO_TREE)/rtl
	tests/compare/run.sh --rtl $(ECO_TREE)/rtl --run fringes | tee $(COMPARE_OUT)/eco_fringes.txt || true
	grep -q "^COMPARE FAIL clk_[a-z]* cycle [0-9]*: rec_data " $(COMPARE_OUT)/eco_fringes.txt
