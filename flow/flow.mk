# ============================================================================
# flow.mk  Implementation of kirton_rce through detailed placement
# ============================================================================

RUN            ?= trial
THREADS        ?= 8

PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
OPENROAD       ?= openroad
YOSYS          ?= yosys

FLOW_DIR       := build/flow/$(RUN)
PLATFORM_OUT   := build/platform/asap7_m7
CHECK_DIR      := build/flow/checks

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')

FLOW_RTL_FILES := $(call design_field,files)
FLOW_RTL_INC   := $(call design_field,inc)
FLOW_SDC       ?= constraints/kirton_rce_func.sdc

export FLOW_RTL_FILES
export FLOW_SDC
export FLOW_PLATFORM_DIR := $(abspath $(PLATFORM_OUT))
export RUN_NAME          := $(RUN)
export RUN_DIR           := $(FLOW_DIR)
export FLOW_RTL_INC

include flow/config.mk

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage is redone when the checksum of its inputs changes: the previous
# stage's key, its scripts, the constraints and the settings it reads. A
# key file is rewritten only when its content changes.
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
PLATFORM_KEY := build/platform/asap7_m7.key

KEY_platform  = scripts/derive_platform.py $(KIT_DIR)/config.mk $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/setRC.tcl $(KIT_DIR)/fastroute.tcl \
                $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp $(wildcard $(KIT_DIR)/openRoad/pdn/*)
KEY_synth     = $(PLATFORM_OUT)/MANIFEST $(FLOW_RTL_FILES) $(FLOW_SDC)
KEY_floorplan = $(FLOW_DIR)/synth.key flow/common.tcl flow/floorplan.tcl $(FLOW_SDC)
KEY_pdn       = $(FLOW_DIR)/floorplan.key flow/common.tcl flow/pdn.tcl
KEY_scan      = $(FLOW_DIR)/pdn.key flow/common.tcl flow/scan.tcl
KEY_place     = $(FLOW_DIR)/scan.key flow/common.tcl flow/place.tcl flow/spares.tcl flow/mirror.tcl
KEY_stitch    = $(FLOW_DIR)/place.key flow/common.tcl flow/stitch.tcl flow/clone_gates.tcl
KEY_cts       = $(FLOW_DIR)/stitch.key flow/common.tcl flow/corners.tcl flow/cts.tcl flow/core_tree.tcl flow/mirror.tcl
KEY_grt       = $(FLOW_DIR)/cts.key flow/common.tcl flow/corners.tcl flow/grt.tcl
KEY_route     = $(FLOW_DIR)/grt.key flow/common.tcl flow/corners.tcl flow/route.tcl
KEY_balance   = $(FLOW_DIR)/route.key flow/common.tcl flow/corners.tcl flow/extract.tcl flow/balance.tcl
KEY_eco       = $(FLOW_DIR)/balance.key flow/common.tcl flow/corners.tcl flow/extract.tcl flow/eco.tcl
KEY_final     = $(FLOW_DIR)/eco.key flow/common.tcl flow/corners.tcl flow/final.tcl

VARS_platform  = FLOW_HOME
VARS_synth     = DESIGN_NAME ASAP7_USE_VT CORNER SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_CLOCK_PERIOD_IN_PS \
                 ADDER_MAP_FILE SYNTH_ARGS SYNTH_DONT_USE MACRO_NAMES GDS_ALLOW_EMPTY FLOW_RTL_INC
VARS_floorplan = FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT CORE_MARGIN DIE_WIDTH DIE_HEIGHT MIN_CHANNEL \
                 KEEPOUT_SIZE KEEPOUT_X_FRACTION KEEPOUT_Y_FRACTION CACHE_CHANNEL BUFFER_CHANNEL MACRO_HALO MACRO_STACK_GAP \
                 LOOKUP_PIN_BAND SOUTH_PIN_SPAN CLOCK_PIN_X TAP_DISTANCE FLOW_DONT_USE MACRO_DERATE_TCL
VARS_pdn       = $(sort $(filter PDN_% RING_% FEED_%,$(.VARIABLES)))
VARS_scan      = TIE_FANOUT
VARS_place     = PLACE_DENSITY PLACE_ROUTABILITY PLACE_PAD DETAIL_PAD POWER_DENSITY IR_LIMIT_PCT MACRO_POWER \
                 SUPPLY_VOLTAGE MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_FREE_PORTS \
                 SPARE_PITCH SPARE_RADIUS SPARE_REACH SPARE_KEEPOUT_CLEARANCE SPARE_FABRIC_SHARE TIE_FANOUT \
                 MACRO_CLOCK_PINS CLOCK_TAP_OFFSET
VARS_stitch    = SCAN_CHAINS SCAN_PORT_BUFFER SCAN_ORDER CORE_TREE_CLOCK CORE_CLONE_SPAN CORE_CLONE_SINKS CORE_CLONE_KEEP \
                 CTS_WIRE_LAYER CORE_KEEPOUT_CLEARANCE DETAIL_PAD
VARS_cts       = $(sort $(filter CORE_%,$(.VARIABLES))) FLOW_LAYER_RC CLOCK_LEAF_SLEW CLOCK_SPLIT_ROUNDS MACRO_CLOCK_PINS CLOCK_TAP_CELL CLOCK_TAP_OFFSET CTS_WIRE_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                 SETUP_MARGIN REPAIR_TNS HOLD_MARGIN HOLD_BUFFER_PERCENT
VARS_grt       = GRT_ADJUSTMENTS GRT_ITERATIONS GRT_SLEW_MARGIN SETUP_MARGIN REPAIR_TNS HOLD_MARGIN HOLD_BUFFER_PERCENT
VARS_route     = DROUTE_END_ITER
VARS_balance   = BALANCE_TOLERANCE BALANCE_ROUNDS BALANCE_PAD_LIMIT BALANCE_DRIFT BALANCE_LATEST BALANCE_SETUP_FLOOR BALANCE_INSERTION_MARGIN BALANCE_HOLD_MARGIN \
                 BALANCE_SIZES CORE_TREE_CLOCK CORE_PAD_BUF \
                 CORE_SRAM_OFFSET CLOCK_TAP_CELL CLOCK_LEAF_SLEW HOLD_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                 MAX_ROUTING_LAYER DROUTE_END_ITER
VARS_eco       = ECO_HOLD_MARGIN ECO_SLOW_HOLD_MARGIN ECO_SETUP_RESERVE ECO_SWAP_ROUNDS ECO_BUFFER_CELL ECO_BUFFER_MARGIN ECO_BUFFER_LIMIT \
                 ECO_TRIAL_PINS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER DROUTE_END_ITER
VARS_final     = FILL_CELLS

# THREADS is in every key: a stage built at another thread count is redone
settings = $(foreach name,$(1) THREADS,$(name)=$($(name));)

define key_rule
$(1): FORCE $$(KEY_$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $$(KEY_$(2)) | cut -c1-64; echo '$$(call settings,$$(VARS_$(2)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(2): inputs changed"; fi
endef

$(eval $(call key_rule,$(PLATFORM_KEY),platform))
$(foreach stage,synth floorplan pdn scan place stitch cts grt route balance eco final,$(eval $(call key_rule,$(FLOW_DIR)/$(stage).key,$(stage))))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

.PHONY: platform
platform: $(PLATFORM_OUT)/MANIFEST

$(PLATFORM_OUT)/MANIFEST: $(PLATFORM_KEY)
	$(PYTHON) scripts/derive_platform.py --source $(KIT_DIR) --output $(PLATFORM_OUT)
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

ORFS_WORK    := $(abspath $(FLOW_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kirton_rce/base
TIMED         = /usr/bin/time -f '%e' -o $(FLOW_DIR)/logs/$(1).seconds

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.key
	@mkdir -p $(FLOW_DIR)/logs
	rm -rf $(ORFS_WORK)
	$(call TIMED,1_synth) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	    YOSYS_EXE=$(shell command -v $(YOSYS)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	    'DONT_USE_CELLS=$(SYNTH_DONT_USE)' synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports
	cp $(ORFS_WORK)/reports/asap7/kirton_rce/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@echo "synth: $$(grep -m1 'Chip area' $(FLOW_DIR)/reports/synth_stat.txt), $$(cat $(FLOW_DIR)/logs/1_synth.seconds) s"

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

STAGE_RUN = mkdir -p $(FLOW_DIR)/logs && $(call TIMED,$(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) \
            flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# Mirroring runs on the saved database in a session of its own (flow/mirror.tcl)
MIRROR_RUN = MIRROR_IN=$(FLOW_DIR)/$(1).odb MIRROR_OUT=$(FLOW_DIR)/$(2).odb $(call TIMED,$(2)_mirror) \
             $(OPENROAD) -exit -no_init -threads 1 flow/mirror.tcl > $(FLOW_DIR)/logs/$(2)_mirror.log 2>&1 \
             || { tail -30 $(FLOW_DIR)/logs/$(2)_mirror.log; exit 1; }; \
             grep -E 'DPL-002[0-3]' $(FLOW_DIR)/logs/$(2)_mirror.log

.PHONY: floorplan pdn scan place
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
scan:      $(FLOW_DIR)/4_scan.odb
place:     $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/reports/place.png

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/1_synth.v
	$(call STAGE_RUN,2_floorplan,floorplan)
	@grep -E '^(die|keep-out|macros|pins|closed)' $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.key $(FLOW_DIR)/2_floorplan.odb
	$(call STAGE_RUN,3_pdn,pdn)
	@grep -E '^feed points' $(FLOW_DIR)/logs/3_pdn.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.key $(FLOW_DIR)/3_pdn.odb
	$(call STAGE_RUN,4_scan,scan)
	@grep -E '^scan:' $(FLOW_DIR)/logs/4_scan.log

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/place.key $(FLOW_DIR)/4_scan.odb
	$(call STAGE_RUN,5_place,place)
	@$(call MIRROR_RUN,5_place_legal,5_place)
	@cat $(FLOW_DIR)/reports/place.rpt

$(FLOW_DIR)/reports/place.png: $(FLOW_DIR)/5_place.odb flow/image.tcl
	IMAGE_DB=5_place.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/image.tcl > $(FLOW_DIR)/logs/image_place.log 2>&1

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

.PHONY: stitch cts grt route balance eco final
stitch: $(FLOW_DIR)/6_stitch.odb
cts:    $(FLOW_DIR)/7_cts.odb
grt:    $(FLOW_DIR)/8_grt.odb
route:  $(FLOW_DIR)/9_route.odb
balance: $(FLOW_DIR)/9_balance.odb
eco:    $(FLOW_DIR)/9_eco.odb
final:  $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/final_spares.png

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/stitch.key $(FLOW_DIR)/5_place.odb
	$(call STAGE_RUN,6_stitch,stitch)
	@grep -E '^scan chains' $(FLOW_DIR)/logs/6_stitch.log || true

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.key $(FLOW_DIR)/6_stitch.odb
	$(call STAGE_RUN,7_cts,cts)
	@$(call MIRROR_RUN,7_cts_repair,7_cts)
	@cat $(FLOW_DIR)/reports/cts.rpt

$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/grt.key $(FLOW_DIR)/7_cts.odb
	$(call STAGE_RUN,8_grt,grt)
	@cat $(FLOW_DIR)/reports/grt.rpt

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/route.key $(FLOW_DIR)/8_grt.odb
	$(call STAGE_RUN,9_route,route)
	@cat $(FLOW_DIR)/reports/route.rpt

$(FLOW_DIR)/9_balance.odb: $(FLOW_DIR)/balance.key $(FLOW_DIR)/9_route.odb
	export EXTRACT_DB=9_route; $(call STAGE_RUN,9_extract,extract)
	$(call STAGE_RUN,9_balance,balance)
	@cat $(FLOW_DIR)/reports/balance.rpt

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/eco.key $(FLOW_DIR)/9_balance.odb
	export EXTRACT_DB=9_balance; $(call STAGE_RUN,9_balance_extract,extract)
	$(call STAGE_RUN,9_eco,eco)
	@cat $(FLOW_DIR)/reports/eco.rpt

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key $(FLOW_DIR)/9_eco.odb
	$(call STAGE_RUN,10_final,final)
	@cat $(FLOW_DIR)/reports/final.rpt

# The platform's KLayout technology, with LEF paths from the DEF's folder
KLAYOUT_LEFS = $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef \
               $(foreach tag,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_OUT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
               $(foreach macro,$(MACRO_NAMES),$(PLATFORM_OUT)/lef/$(macro).lef)
KLAYOUT_GDS  = $(foreach tag,$(subst VT,,$(ASAP7_USE_VT)),$(abspath $(PLATFORM_OUT))/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_OUT)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(abspath $(KLAYOUT_LEFS)) --reference-dir $(abspath $(FLOW_DIR)) \
	    > $(FLOW_DIR)/logs/11_gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(call TIMED,11_gds) klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(abspath $(FLOW_DIR))/final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" \
	    -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_DIR)/logs/11_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/11_gds.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $@

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final.odb flow/image.tcl
	IMAGE_DB=final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/image.tcl > $(FLOW_DIR)/logs/image_final.log 2>&1

$(FLOW_DIR)/reports/final_spares.png: $(FLOW_DIR)/final.odb flow/image.tcl
	IMAGE_DB=final.odb IMAGE_PNG=$@ IMAGE_MARK='spare_*' QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init \
	    -threads $(THREADS) flow/image.tcl > $(FLOW_DIR)/logs/image_final_spares.log 2>&1

# ----------------------------------------------------------------------------
# Stitched netlist and scan shift simulation
# ----------------------------------------------------------------------------

$(FLOW_DIR)/scan_chains.json: $(FLOW_DIR)/6_stitch.odb

$(FLOW_DIR)/6_stitch.v: $(FLOW_DIR)/6_stitch.odb scripts/write_netlist.tcl
	NETLIST_DB=$(FLOW_DIR)/6_stitch.odb NETLIST_V=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/write_netlist.tcl > $(FLOW_DIR)/logs/6_stitch_netlist.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/6_stitch_netlist.log; exit 1; }

.PHONY: scan-shift
scan-shift: $(FLOW_DIR)/6_stitch.v $(FLOW_DIR)/scan_chains.json
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_DIR)/6_stitch.v --chains $(FLOW_DIR)/scan_chains.json \
	    --work $(FLOW_DIR)/scan_shift

.PHONY: flow-times
flow-times:
	@for stage in 1_synth 2_floorplan 3_pdn 4_scan 5_place 5_place_mirror 6_stitch 7_cts 7_cts_mirror 8_grt 9_route 9_extract 9_balance 9_balance_extract 9_eco 10_final 11_gds; do \
	    printf '%-12s %8s s\n' $$stage "$$(cat $(FLOW_DIR)/logs/$$stage.seconds 2>/dev/null || echo -)"; done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
	    || { grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E '^PASS' $(FLOW_DIR)/logs/check_floorplan.log

# A routing layer above the seven-layer stack must be refused.
check-floorplan-selftest: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(CHECK_DIR)
	@if MAX_ROUTING_LAYER=M8 $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	        > $(CHECK_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed MAX_ROUTING_LAYER=M8"; exit 1; fi
	@grep -q 'FAIL routing layers' $(CHECK_DIR)/check_floorplan_bad.log \
	    || { echo "check_floorplan failed, but not on the routing layers"; exit 1; }
	@echo "check_floorplan refused MAX_ROUTING_LAYER=M8 as it should"
	@if CLOCK_PIN_X='clk_core 150.0 clk_fabric 91.0' $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl \
	        > $(CHECK_DIR)/check_floorplan_clock.log 2>&1; then \
	    echo "check_floorplan passed clk_core 45 um from its place"; exit 1; fi
	@grep -q 'FAIL clock pins' $(CHECK_DIR)/check_floorplan_clock.log \
	    || { echo "check_floorplan failed, but not on the clock pins"; exit 1; }
	@echo "check_floorplan refused a clock pin 45 um from its place as it should"
	@for wire in segment patch; do \
	    CASE_DB=$(FLOW_DIR)/5_place.odb CASE_WIRE=$$wire CASE_OUT=$(CHECK_DIR)/keepout_$$wire.odb \
	        $(OPENROAD) -exit -no_init -threads 1 tests/cases/keepout_wire.tcl > $(CHECK_DIR)/keepout_$$wire.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/keepout_$$wire.log; exit 1; }; \
	    if CHECK_PLACED_DB=$(CHECK_DIR)/keepout_$$wire.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	            scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan_$$wire.log 2>&1; then \
	        echo "check_floorplan passed a wire ($$wire) in the keep-out"; exit 1; fi; \
	    grep -q 'FAIL keep-out empty: 1 objects inside' $(CHECK_DIR)/check_floorplan_$$wire.log \
	        || { echo "check_floorplan failed, but not on the wire ($$wire) in the keep-out"; exit 1; }; \
	    echo "check_floorplan refused a wire ($$wire) in the keep-out as it should"; \
	done

# Bad constraints, macro placements and supply pins must stop the flow.
.PHONY: flow-checks-selftest
flow-checks-selftest: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(CHECK_DIR)
	RUN_DIR=$(CHECK_DIR) CASE_DB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    tests/cases/flow_checks_selftest.tcl > $(CHECK_DIR)/flow_checks.log 2>&1 \
	    || { grep -E '^(MISS|CAUGHT|flow checks)' $(CHECK_DIR)/flow_checks.log; exit 1; }
	@grep -E '^(MISS|CAUGHT|flow checks)' $(CHECK_DIR)/flow_checks.log

.PHONY: check-gds-layers check-gds-layers-selftest
check-gds-layers:
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(GDS)

check-gds-layers-selftest:
	@mkdir -p $(CHECK_DIR)
	$(KLAYOUT_PYTHON) tests/cases/make_bad_gds.py --output $(CHECK_DIR)
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECK_DIR)/clean_m7.gds
	@if $(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(CHECK_DIR)/bad_m8.gds; then \
	    echo "check_gds_layers passed a GDS with an M8 shape"; exit 1; fi
	@echo "check_gds_layers refused the M8 shape as it should"
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(CHECK_DIR)/clean_m7.gds $(CHECK_DIR)/clean_m7.gds
	@if $(KLAYOUT_PYTHON) scripts/gds_xor.py $(CHECK_DIR)/clean_m7.gds $(CHECK_DIR)/bad_m8.gds; then \
	    echo "gds_xor passed two layouts that differ by one M8 shape"; exit 1; fi
	@echo "gds_xor found the extra shape as it should"

# Two builds' GDS files, layer by layer (GDS_A, GDS_B)
.PHONY: gds-xor
gds-xor:
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(GDS_A) $(GDS_B)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

ODB ?= $(FLOW_DIR)/final.odb

.PHONY: check-spares check-spares-selftest
check-spares:
	@mkdir -p $(CHECK_DIR)
	RUN_DIR=$(CHECK_DIR) SPARE_DB=$(ODB) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/check_spares.log 2>&1 || { grep -E '^(  |PASS|FAIL)' $(CHECK_DIR)/check_spares.log; \
	    tail -3 $(CHECK_DIR)/check_spares.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(CHECK_DIR)/check_spares.log
	@grep -q '^PASS check_spares:' $(CHECK_DIR)/check_spares.log

# A gate in the keep-out or not dont_touch, an input on another group's
# tie, an output in use, a spare flop in a chain or off the trees, a group
# short of a cell and a deleted group must each fail their check.
check-spares-selftest:
	@mkdir -p $(CHECK_DIR)
	RUN_DIR=$(CHECK_DIR) CASE_DB=$(ODB) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    tests/cases/spare_checks_selftest.tcl > $(CHECK_DIR)/spare_checks.log 2>&1 \
	    || { grep -E '^(MISS|CAUGHT|spare checks)' $(CHECK_DIR)/spare_checks.log; tail -3 $(CHECK_DIR)/spare_checks.log; exit 1; }
	@grep -E '^(MISS|CAUGHT|clean|spare checks)' $(CHECK_DIR)/spare_checks.log

# ----------------------------------------------------------------------------
# Self-tests of the scan checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift-selftest stitch-checks-selftest

# SI swapped between chains 0 and 1 and a flop listed under chain 4 instead
# of chain 5 must fail exactly those four chains.
scan-shift-selftest: $(FLOW_DIR)/6_stitch.v $(FLOW_DIR)/scan_chains.json
	$(PYTHON) tests/scan/scan_shift_selftest.py --netlist $(FLOW_DIR)/6_stitch.v \
	    --chains $(FLOW_DIR)/scan_chains.json --work $(CHECK_DIR)/scan_shift

# An unstitched flop, a chain on two clocks, unbalanced chains, a chain
# ending on a synchronizer first stage and a spare flop in a chain must
# each stop the stitch stage.
stitch-checks-selftest: $(FLOW_DIR)/6_stitch.odb
	@mkdir -p $(CHECK_DIR)
	RUN_DIR=$(CHECK_DIR) CASE_DB=$(FLOW_DIR)/6_stitch.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    tests/scan/stitch_checks_selftest.tcl > $(CHECK_DIR)/stitch_checks.log 2>&1 \
	    || { grep -E '^(MISS|CAUGHT|stitch checks)' $(CHECK_DIR)/stitch_checks.log; exit 1; }
	@grep -E '^(MISS|CAUGHT|stitch checks)' $(CHECK_DIR)/stitch_checks.log

# ----------------------------------------------------------------------------
# Stage checksums and build comparison
# ----------------------------------------------------------------------------

.PHONY: stage-checksums compare-builds stage-checksums-selftest
stage-checksums:
	$(PYTHON) scripts/stage_checksums.py --run-dir $(FLOW_DIR) --out $(FLOW_DIR)/checksums.txt --threads $(THREADS)

# BUILD_A and BUILD_B name two run folders, each with its checksums.txt
compare-builds:
	$(PYTHON) scripts/stage_checksums.py --compare $(BUILD_A)/checksums.txt $(BUILD_B)/checksums.txt

# One macro moved by one site in a copy of the floorplan, and one marked
# dont_touch in another, must each be named as the first difference, and
# two equal copies must compare equal.
CHECKSUM_CASES := $(CHECK_DIR)/checksums

stage-checksums-selftest: $(FLOW_DIR)/2_floorplan.odb
	@rm -rf $(CHECKSUM_CASES) && mkdir -p $(CHECKSUM_CASES)/same $(CHECKSUM_CASES)/move $(CHECKSUM_CASES)/dont_touch
	cp $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/2_floorplan.odb $(CHECKSUM_CASES)/same/
	for change in move dont_touch; do \
	    cp $(FLOW_DIR)/1_synth.v $(CHECKSUM_CASES)/$$change/ && \
	    CASE_DB=$(FLOW_DIR)/2_floorplan.odb CASE_OUT=$(CHECKSUM_CASES)/$$change/2_floorplan.odb CASE_CHANGE=$$change \
	        $(OPENROAD) -exit -no_init -threads 1 tests/cases/change_one_cell.tcl > $(CHECKSUM_CASES)/$$change.log 2>&1 \
	        || { cat $(CHECKSUM_CASES)/$$change.log; exit 1; }; done
	for case in same move dont_touch; do \
	    $(PYTHON) scripts/stage_checksums.py --run-dir $(CHECKSUM_CASES)/$$case --out $(CHECKSUM_CASES)/$$case/checksums.txt \
	        > /dev/null || exit 1; done
	$(PYTHON) scripts/stage_checksums.py --compare $(CHECKSUM_CASES)/same/checksums.txt \
	    $(CHECKSUM_CASES)/same/checksums.txt > $(CHECKSUM_CASES)/same.txt
	@grep -q '^EQUAL 2 stages' $(CHECKSUM_CASES)/same.txt || { cat $(CHECKSUM_CASES)/same.txt; exit 1; }
	@for change in move:COMPONENTS dont_touch:dump-INSTANCE; do \
	    case=$${change%%:*}; part=$${change#*:}; \
	    if $(PYTHON) scripts/stage_checksums.py --compare $(CHECKSUM_CASES)/same/checksums.txt \
	            $(CHECKSUM_CASES)/$$case/checksums.txt > $(CHECKSUM_CASES)/$$case.txt; then \
	        echo "the comparison passed two builds that differ by one $$case"; exit 1; fi; \
	    grep -q "^DIFFER floorplan: .*$$part" $(CHECKSUM_CASES)/$$case.txt \
	        || { cat $(CHECKSUM_CASES)/$$case.txt; echo "the $$case was not named at the floorplan's $$part"; exit 1; }; \
	    grep '^DIFFER' $(CHECKSUM_CASES)/$$case.txt; done
	@echo "stage checksums named both changes as they should"
