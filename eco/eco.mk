# ============================================================================
# eco.mk  Release 1.2 ECO: patched sources, synthesis and layout
# ============================================================================

ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_CONFIG  := signoff/kirton_rce_eco1.toml

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/test_model.py $(ECO_SRC)/tests/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

.PHONY: eco-model eco-bench
eco-model: $(ECO_SRC)/applied
	$(PYTHON) -m pytest -p no:cacheprovider -q $(ECO_SRC)/tests

eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench
