# ============================================================================
# config.mk  Implementation settings of kirton_rce by stage
# ============================================================================

# FLOW_RTL_FILES, FLOW_SDC and FLOW_PLATFORM_DIR come from flow/flow.mk.

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kirton_rce
export DESIGN_NICKNAME = kirton_rce
export PLATFORM        = asap7
export PLATFORM_DIR    = $(FLOW_PLATFORM_DIR)

export VERILOG_FILES        = $(abspath $(FLOW_RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(abspath $(FLOW_RTL_INC))
export SDC_FILE             = $(abspath $(FLOW_SDC))

export MACRO_NAMES     = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first threshold voltage gives the flops and clock buffers. RVT stays
# in the list because the RTL instantiates ICGx1_ASAP7_75t_R.
export CORNER                 = WC
export ASAP7_USE_VT          ?= LVT RVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) and the ABC pass inside Yosys's own synth
# script both slow the result at this size. ORFS's own ABC run stays. The
# state machines keep the RTL's encoding: a recoded one-hot record_state
# could start in the all-zero code, which it never leaves, and stall the
# reset sequence.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm

# The platform sets DONT_USE_CELLS with '=', so make's command line carries
# this list into ORFS. DFFHQx4 has no scan twin. The OpenROAD stages may
# size scan flops and clock gates.
SYNTH_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION ?= 0.52
export FLOORPLAN_ASPECT      ?= 1.7
export CORE_MARGIN           ?= 2.16
# The outline is frozen at RTL freeze as derived from 52% utilization at
# 1.7:1 on the synthesized area of run m3 (27,116 um2).
export DIE_WIDTH             ?= 214.596
export DIE_HEIGHT            ?= 126.360
export MIN_CHANNEL           ?= 14

export KEEPOUT_SIZE          ?= 14
export KEEPOUT_X_FRACTION    ?= 0.60
export KEEPOUT_Y_FRACTION    ?= 0.40

export CACHE_CHANNEL         ?= 16
export BUFFER_CHANNEL        ?= 24
export MACRO_HALO            ?= 2
export MACRO_STACK_GAP       ?= 1

export LOOKUP_PIN_BAND       ?= 40 80
export SOUTH_PIN_SPAN        ?= 0.05 0.95
# Clock pins under their sinks' centre, as placed in run m9 (clk_core 11,733
# sinks, clk_fabric 653), in um from the die's west edge
export CLOCK_PIN_X           ?= clk_core 104.5 clk_fabric 91.0

export MIN_ROUTING_LAYER     ?= M2
export MIN_CLK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER     ?= M7

export TAP_DISTANCE          ?= 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_RAIL_WIDTH        ?= 0.018
export PDN_M5_WIDTH          ?= 0.12
export PDN_M5_PITCH          ?= 5.4
export PDN_M5_OFFSET         ?= 1.2
export PDN_M6_WIDTH          ?= 0.288
export PDN_M6_PITCH          ?= 2.7
export PDN_M6_OFFSET         ?= 1.2
export PDN_M7_WIDTH          ?= 0.544
export PDN_M7_PITCH          ?= 2.4
export PDN_M7_OFFSET         ?= 0.64
export PDN_MACRO_M5_WIDTH    ?= 0.12
export PDN_MACRO_M5_PITCH    ?= 2.7
export PDN_MACRO_M5_OFFSET   ?= 0.6

export RING_M5_WIDTH         ?= 0.408
export RING_M6_WIDTH         ?= 0.544
export RING_GAP              ?= 0.6
export RING_SPACING          ?= 0.3

export FEED_PITCH            ?= 40
export FEED_SIZE             ?= 10
export FEED_SHIFT_X          ?= 0
export FEED_SHIFT_Y          ?= 0
export SUPPLY_VOLTAGE        ?= 0.70
export POWER_DENSITY         ?= 6.0
export IR_LIMIT_PCT          ?= 3
export MACRO_POWER           ?= fakeram_256x64 2.5e-3 fakeram_256x128 4.0e-3 fakeregfile_64x64 1.5e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export TIE_FANOUT            ?= 8
export SCAN_CHAINS           ?= 16
export SCAN_PORT_BUFFER      ?= BUFx2_ASAP7_75t_L
# grouped keeps each clock gate's flops together along the serpentine,
# location follows the serpentine alone
export SCAN_ORDER            ?= grouped

# clk_core gates copied per trunk-end tile ahead of stitching. The memory
# port queue gates stay whole, because copies took their enables from
# mem_wr_ready from +57.5 to +5.9 ps at the tree stage (run d1). The
# allocation gate is copied: whole, its 111 flops spread over 100 um and it
# set the tree stage's aim 11.7 ps past the next branch (run r3a), while its
# enable holds by +290 ps at SS.
export CORE_CLONE_SPAN       ?= 120
export CORE_CLONE_SINKS      ?= 24
export CORE_CLONE_KEEP       ?= u_mem_port.g_queue\[0\].beat_gate.gate \
                                u_mem_port.g_queue\[1\].beat_gate.gate u_mem_port.g_queue\[2\].beat_gate.gate

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         ?= 0.62
export PLACE_ROUTABILITY     ?= 1
export PLACE_PAD             ?= 1
export DETAIL_PAD            ?= 0
export FLOW_FREE_PORTS       ?= scan_en
# Spare groups stand on a diamond lattice SPARE_PITCH apart in x, on rows
# half a pitch apart. Logic farther than SPARE_RADIUS from every point gets
# a group of its own. SPARE_REACH bounds a logic cell's distance from a
# group once legalized, and sets the registers that choose a group's clock.
export SPARE_PITCH           ?= 40
export SPARE_RADIUS          ?= 20
export SPARE_REACH           ?= 25
export SPARE_KEEPOUT_CLEARANCE ?= 4
# The fabric's 682 flops lie among clk_core logic in the south-west, and
# make up at most 49% of any group's registers in run h_spare. Taken by
# majority, no spare flop went to clk_fabric.
export SPARE_FABRIC_SHARE    ?= 0.25
export MACRO_DERATE_TCL      ?=

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export MACRO_CLOCK_PINS      ?= clk wclk rclk
export CLOCK_TAP_CELL        ?= AND2x6_ASAP7_75t_L
export CLOCK_TAP_OFFSET      ?= 3
export CTS_WIRE_LAYER        ?= M5
# Wire RC per routing layer from the stage after placement on, in kohm/um
# and fF/um, as scripts/fit_layer_rc.tcl reads them off the extraction of
# run m8. The platform's figures put M2 and M3 at 20% and 35% less
# resistance, and a weak driver on 44 um of M3 reached 329 ps of routed
# slew against an estimate of 233 ps.
export FLOW_LAYER_RC         ?= M2 0.0554 0.1834 M3 0.0490 0.1455 M4 0.0208 0.1741 M5 0.0196 0.1687 \
                                M6 0.0121 0.1861 M7 0.0126 0.1912
# The designed clk_core tree (flow/core_tree.tcl). Run m10 read 3.59 mW of
# clock network power on the workload against a goal of 3.0, so the leaves,
# middle buffers and stand-ins are the smallest that keep clock pin slew
# under 60 ps, and the delay buffers of gated branches sit behind the gate.
export CORE_TREE_CLOCK       ?= clk_core
export CORE_ROOT_BUF         ?= BUFx16f_ASAP7_75t_L
export CORE_TRUNK_BUF        ?= BUFx16f_ASAP7_75t_L
export CORE_END_BUF          ?= BUFx12f_ASAP7_75t_L
export CORE_STANDIN_BUF      ?= BUFx4f_ASAP7_75t_L
export CORE_MID_BUF          ?= BUFx12_ASAP7_75t_L
export CORE_MID_LEAVES       ?= 6
export CORE_MID_SPAN         ?= 60
export CORE_LEAF_BUF         ?= BUFx8_ASAP7_75t_L
export CORE_LEAF_SINKS       ?= 24
export CORE_LEAF_SPAN        ?= 30
export CORE_GATE_SIZES       ?= 1 ICGx3_ASAP7_75t_L 2 ICGx4_ASAP7_75t_L 99 ICGx5_ASAP7_75t_L
export CORE_PAD_BUF          ?= BUFx2_ASAP7_75t_L
# The memory port queue gates take their enables from mem_wr_ready, the
# block's worst setup path (+59.6 ps in run d1, +49.7 ps in d2), and their
# branches came out 35 to 40 ps before the latest on the extraction
export CORE_PAD_AHEAD        ?= u_mem_port.g_queue\[0\].beat_gate.gate u_mem_port.g_queue\[1\].beat_gate.gate \
                                u_mem_port.g_queue\[2\].beat_gate.gate
export CORE_PAD_ROUNDS       ?= 5
export CORE_PAD_TOLERANCE    ?= 10
export CORE_SRAM_OFFSET      ?= 45
export CORE_KEEPOUT_CLEARANCE ?= 2
# The stock builder for clk_fabric
export CTS_ROOT_BUF          ?= BUFx12_ASAP7_75t_L
export CTS_BUF_LIST          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE      ?= 20
export CTS_CLUSTER_DIAMETER  ?= 50
# Clock pin slew is signed off at TT against 60 ps. Leaf slew is set by the
# wire, so the slow corner's placement estimate stands in for TT.
export CLOCK_LEAF_SLEW       ?= 60
export CLOCK_SPLIT_ROUNDS    ?= 3
export SETUP_MARGIN          ?= 0
export REPAIR_TNS            ?= 100
# Flow and sign-off read the same extracted figures at each corner, so the
# hold margin is small. At 15 ps it sent 9,953 shift paths that already
# held by 0 to 15 ps into repair, for 10,408 buffers.
export HOLD_MARGIN           ?= 5
export HOLD_BUFFER_PERCENT   ?= 20

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export GRT_ADJUSTMENTS       ?= M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.1 M7 0.1
export GRT_ITERATIONS        ?= 50
export GRT_SLEW_MARGIN       ?= 25
export DROUTE_END_ITER       ?= 64
FILL_TYPES                   = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS            ?= $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(addsuffix _ASAP7_75t_$(vt),$(FILL_TYPES)))

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# clk_core branches on the routed block's extraction at SS, in ps. Middle
# buffers and leaves take the size of BALANCE_SIZES nearest the aim, for up
# to BALANCE_ROUNDS rounds; a branch still more than BALANCE_TOLERANCE
# early then takes up to BALANCE_PAD_LIMIT delay buffers (CORE_PAD_BUF) at
# each middle or leaf input. No register is planned later than
# BALANCE_LATEST less BALANCE_INSERTION_MARGIN, and a clock moves only as
# far as leaves HOLD_MARGIN plus BALANCE_HOLD_MARGIN of hold at SS and FF.
export BALANCE_TOLERANCE     ?= 10
# On release 1.1 the stage closed register skew from 42.4 to 38.7 ps, and
# the re-extracted insertion came out 0.6 ps higher, because branches that
# it had not touched moved by up to 0.8 ps. The stage fails if the
# insertion rises by more than BALANCE_DRIFT.
export BALANCE_ROUNDS        ?= 3
export BALANCE_PAD_LIMIT     ?= 2
export BALANCE_DRIFT         ?= 1
# On run d1 the latest register (351.7 ps) sat on one branch 8 ps past the
# next, and a limit at the run's own insertion left no room to delay the
# early branches; the limit is release 1.1's insertion (354.1 ps). The hold
# rule there refused 2,023 delays at capture, most on the memory port
# queues, whose registers hold by 15 ps at FF; the hold ECO that follows
# repairs what falls under its own margins, so the stage may use the hold
# down to HOLD_MARGIN less 5 ps.
export BALANCE_LATEST        ?= 354.1
# Run d1c spent setup on paths launched by delayed branches, from +60.7 to
# +54.4 ps at SS. A clock moves only while every path that it launches or
# captures keeps BALANCE_SETUP_FLOOR: the +52.5 ps goal plus the 3.7 ps by
# which sign-off read less than the flow's final stage in run d1.
export BALANCE_SETUP_FLOOR   ?= 56.5
# In run c1 the latest register sat behind two of the stage's delay buffers
# and came out 4.1 ps later than planned (margin 5, skew 42.8 ps); with a
# margin of 9 (run e1) it came out 5.9 ps late, at 350.9 ps (skew 41.2 ps).
# A margin of 12 (run e2) lowers the aim of the sizes as well, and the
# latest register came out at 345.5 ps, skew 35.7 ps on the stage's own
# extraction.
export BALANCE_INSERTION_MARGIN ?= 12
export BALANCE_HOLD_MARGIN   ?= -5
export BALANCE_SIZES         ?= BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# Swaps come first. An endpoint still short of ECO_HOLD_MARGIN at FF or of
# ECO_SLOW_HOLD_MARGIN at SS then takes up to ECO_BUFFER_LIMIT buffers until
# it holds by ECO_BUFFER_MARGIN at FF and ECO_SLOW_HOLD_MARGIN at SS. All are
# in ps on the flow's own parasitics, which read about 2 ps more hold slack
# at FF and 3 ps more at SS than sign-off's on the scan input paths. The SS
# margin also covers the nets that the ECO route rips up around its changes
# (9 ps lost on one scan input net in run ecot1). ECO_TRIAL_PINS names pins
# that each take one buffer whatever their slack, to try the insertion and
# route on a run that needs none. It stays empty in normal runs.
export ECO_HOLD_MARGIN       ?= 9
export ECO_SLOW_HOLD_MARGIN  ?= 10
export ECO_SETUP_RESERVE     ?= 60
export ECO_SWAP_ROUNDS       ?= 4
export ECO_BUFFER_CELL       ?= BUFx2_ASAP7_75t_R
export ECO_BUFFER_MARGIN     ?= 8
export ECO_BUFFER_LIMIT      ?= 3
export ECO_TRIAL_PINS        ?=
