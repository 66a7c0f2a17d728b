# ============================================================================
# signoff.mk  Sign-off of kirton_rce from a fresh run to GDS
# ============================================================================

SIGNOFF_RUN    := signoff
SIGNOFF_FLOW   := build/flow/$(SIGNOFF_RUN)
SIGNOFF_OUT    := build/signoff/kirton_rce
SIGNOFF_PARTS  := build/signoff/kirton_rce_parts
SIGNOFF_MAKE    = $(MAKE) --no-print-directory RUN=$(SIGNOFF_RUN) THREADS=$(THREADS)

# Every part runs even when one before it failed, and leaves its log and one
# line of the summary. A part whose input is missing fails on its own.
define signoff_part
@echo "---- $(1)"
@{ $(2); echo $$? > $(SIGNOFF_PARTS)/$(1).rc; } 2>&1 | tee $(SIGNOFF_PARTS)/$(1).log
@if [ "$$(cat $(SIGNOFF_PARTS)/$(1).rc)" = 0 ]; then state=PASS; else state=FAIL; fi; \
    printf '%-6s %-14s %s\n' $$state $(1) "$(3)" >> $(SIGNOFF_PARTS)/summary.txt
endef

.PHONY: signoff signoff-checks
signoff:
	@rm -rf $(SIGNOFF_PARTS)
	@mkdir -p $(SIGNOFF_PARTS)
	$(call signoff_part,flow,$(SIGNOFF_MAKE) final,run to GDS in $(SIGNOFF_FLOW))
	@$(MAKE) --no-print-directory THREADS=$(THREADS) signoff-checks
	@echo "---- summary"
	@cat $(SIGNOFF_PARTS)/summary.txt
	@grep '^SIGNOFF ' $(SIGNOFF_PARTS)/signoff.log | tail -1 || echo "signoff gave no verdict for kirton_rce"
	@! grep -q '^FAIL' $(SIGNOFF_PARTS)/summary.txt

signoff-checks:
	$(call signoff_part,gds-layers,$(SIGNOFF_MAKE) check-gds-layers GDS=$(SIGNOFF_FLOW)/final.gds,no shape above M7)
	$(call signoff_part,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT),verdict below)
	$(call signoff_part,layout-report,ODB=$(SIGNOFF_FLOW)/final.odb OUT=$(SIGNOFF_FLOW)/reports/layout.txt \
	    SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/layout_report.tcl,figures in $(SIGNOFF_FLOW)/reports/layout.txt)
	$(call signoff_part,hold-table,ODB=$(SIGNOFF_FLOW)/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	    OUT=$(SIGNOFF_FLOW)/reports/hold_table.txt $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_table.tcl,hold buffers by class in $(SIGNOFF_FLOW)/reports/hold_table.txt)
	$(call signoff_part,handoff,$(SIGNOFF_MAKE) handoff,views and their checks in build/handoff/$(SIGNOFF_RUN))
	$(call signoff_part,abstract,$(SIGNOFF_MAKE) compare-abstract,abstract SIZE and pins against release 1.1)
	$(call signoff_part,spares,$(SIGNOFF_MAKE) check-spares ODB=$(SIGNOFF_FLOW)/final.odb,spare groups of the routed block)
	$(call signoff_part,checksums,$(SIGNOFF_MAKE) stage-checksums,checksum of each stage in $(SIGNOFF_FLOW)/checksums.txt)
	$(call signoff_part,xprop,$(SIGNOFF_MAKE) xprop,four-state run after reset)
	$(call signoff_part,scan-shift,$(SIGNOFF_MAKE) scan-shift,shift through every chain)
