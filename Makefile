# ============================================================================
# Makefile  Build targets of Kirton-RCE
# ============================================================================

.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "flow:   platform synth floorplan pdn scan place stitch cts grt route final check-floorplan"
	@echo "        check-floorplan-selftest check-gds-layers-selftest check-spares check-spares-selftest flow-times"
	@echo "        (RUN=$(RUN) THREADS=$(THREADS))"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/kirton_rce.toml

-include model/murphi/model.mk
include flow/signoff.mk
include flow/handoff.mk

.PHONY: ci bench mutants early
ci:
	bash scripts/ci.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out build/signoff/mutants

early: $(FLOW_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb --out build/signoff/early_$(RUN)

# ----------------------------------------------------------------------------
# Reset runs in Icarus
# ----------------------------------------------------------------------------

XPROP_JOBS ?= 2
export XPROP_JOBS

.PHONY: xprop xprop-selftest gate-reset gate-xprop
xprop:
	bash scripts/xprop.sh rtl

xprop-selftest:
	bash scripts/xprop.sh selftest

# All-ones, all-zeros and random start states on the synthesized netlist
gate-reset: $(FLOW_DIR)/1_synth.v
	XPROP_LABEL=gate_$(RUN) bash scripts/xprop.sh gate $(FLOW_DIR)/1_synth.v

# Four-state run of the synthesized netlist
gate-xprop: $(FLOW_DIR)/1_synth.v
	XPROP_LABEL=gate_$(RUN) bash scripts/xprop.sh gate-x $(FLOW_DIR)/1_synth.v
